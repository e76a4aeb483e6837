# Writes the die, each macro and each placed cell of a database as lines of a table,
# cells grouped into flops, buffers and other logic
import sys

import odb

database = odb.dbDatabase.create()
odb.read_db(database, sys.argv[1])
block = database.getChip().getBlock()
scale = block.getDbUnitsPerMicron()

with open(sys.argv[2], "w") as table:
    die = block.getDieArea()
    table.write(f"die\t-\t{die.xMin() / scale}\t{die.yMin() / scale}\t{die.xMax() / scale}\t{die.yMax() / scale}\n")
    for instance in block.getInsts():
        if not instance.isPlaced():
            continue
        master = instance.getMaster()
        box = instance.getBBox()
        if master.isBlock():
            kind = "macro"
        elif master.getType() in ("CORE_WELLTAP", "CORE_SPACER", "ENDCAP_PRE", "CORE_ANTENNACELL"):
            continue
        else:
            kind = "cell"
        cell_name = master.getName()
        if cell_name.startswith(("SDF", "DFF")):
            group = "flop"
        elif cell_name.startswith(("BUF", "INV", "HB")):
            group = "buffer"
        else:
            group = "logic"
        table.write(f"{kind}\t{group}\t{box.xMin() / scale}\t{box.yMin() / scale}\t{box.xMax() / scale}\t{box.yMax() / scale}\n")
