# Macro placement from the data flow, on the manufacturing grid
import math
import os
import sys

import odb

level = os.environ["LEVEL"]
build_dir = os.environ["BUILD_DIR"]

db = odb.dbDatabase.create()
db = odb.read_db(db, f"{build_dir}/floorplan.odb")
block = db.getChip().getBlock()
dbu = block.getDbUnitsPerMicron()
core = block.getCoreArea()
die = block.getDieArea()

halo = 2.0

# Macro origins on a grid of sites and tracks, x on 0.432 um (8 sites, 9 M5 tracks) and y
# on 2.16 um (8 rows, 45 M4 tracks), so every macro pin lies on a track and every halo
# ends on a row edge
step_x = 0.432
step_y = 2.16


def microns(value):
    return value / dbu


def snap(value, step):
    # Down to the grid, so a macro placed against the north or east edge stays inside
    return math.floor(value / step + 1e-6) * step


def place(inst, x, y, orient):
    # x and y give the lower left corner of the placed outline
    x = snap(x, step_x)
    y = snap(y, step_y)
    inst.setOrient(orient)
    inst.setLocation(int(round(x * dbu)), int(round(y * dbu)))
    inst.setPlacementStatus("FIRM")
    keep_out = int(round(halo * dbu))
    if inst.getHalo() is None:
        odb.dbBox_create(inst, keep_out, keep_out, keep_out, keep_out)
    print(f"Macro {inst.getName()} ({inst.getMaster().getName()}) at {x:.3f} {y:.3f} {orient}")


def macros_of(master_name):
    found = [inst for inst in block.getInsts() if inst.getMaster().getName() == master_name]
    return sorted(found, key=lambda inst: inst.getName())


core_x0, core_y0 = microns(core.xMin()), microns(core.yMin())
core_x1, core_y1 = microns(core.xMax()), microns(core.yMax())

if level == "partition":
    sketch = macros_of("fakeregfile_128x64")
    header = macros_of("fakeram7_64x256")
    if len(sketch) != 4 or len(header) != 1:
        sys.exit(f"expected 4 sketch rows and 1 header store, found {len(sketch)} and {len(header)}")

    # West band for the port registers and the hashes, then two pairs of sketch rows.
    # In a pair the west macro is mirrored, so both face the logic island between them.
    width = core_x1 - core_x0
    island = 12.0
    row_width = microns(sketch[0].getMaster().getWidth())
    row_height = microns(sketch[0].getMaster().getHeight())
    top = core_y1 - row_height
    x = core_x0 + 0.14 * width
    for pair in range(2):
        place(sketch[2 * pair], x, top, "MY")
        place(sketch[2 * pair + 1], x + row_width + island, top, "R0")
        x += 2 * row_width + island + 2 * halo + 0.5

    # Header store near the east edge, mirrored so its pins face the notification logic
    # in the band between it and the east ports
    store = header[0]
    store_width = microns(store.getMaster().getWidth())
    store_height = microns(store.getMaster().getHeight())
    notification_band = 12.0
    place(store, core_x1 - notification_band - store_width, core_y1 - store_height, "MY")
else:
    parts = sorted([inst for inst in block.getInsts() if inst.getMaster().getName() == "jcp_partition"],
                   key=lambda inst: inst.getName())
    holdoff = macros_of("fakeram_256x64")
    if len(parts) != 4 or len(holdoff) != 2:
        sys.exit(f"expected 4 partitions and 2 hold-off macros, found {len(parts)} and {len(holdoff)}")

    # Partitions in a column from u_part0 at the north, with 8.64 um channels
    part_height = microns(parts[0].getMaster().getHeight())
    channel = 8.64
    margin_west = 6.912
    y = microns(die.yMax()) - 4.32 - part_height
    for inst in parts:
        place(inst, margin_west, y, "R0")
        y -= part_height + channel

    # Hold-off macros at the south end of the strip, pins facing west into the notification
    # builder beside the partitions. East of them a free band keeps rows for the output
    # buffers of u_part3's descriptors, which leave level with the macros.
    table_height = microns(holdoff[0].getMaster().getHeight())
    builder = 6.0
    x = microns(parts[0].getBBox().xMax()) + 2 * halo + builder
    y = core_y0 + halo
    for inst in holdoff:
        place(inst, x, y, "R0")
        y += table_height + 2 * halo + 0.5

odb.write_db(db, f"{build_dir}/macros.odb")
