# Contents of a tile GDS: the partition's layout placed four times, and which cells are
# left empty (only the kit's SRAMs, which have no layout, may be)
import fnmatch
import sys

import pya

layout = pya.Layout()
layout.read(gds)
tops = layout.top_cells()
if len(tops) != 1:
    print(f"GDS FAIL: {gds} has {len(tops)} top cells")
    sys.exit(1)
top = tops[0]
print(f"GDS {gds}: top cell {top.name}, {layout.cells()} cells")

# Partition copies
partition = layout.cell("jcp_partition")
copies = 0 if partition is None else sum(1 for instance in top.each_inst() if instance.cell_index == partition.cell_index())
cells = 0 if partition is None else partition.child_instances()
print(f"jcp_partition: {copies} copies in {top.name}, {cells} cell instances inside")

# Empty cells
empty = sorted(cell.name for cell in layout.each_cell() if cell.is_empty())
print("empty cells: " + (" ".join(empty) if empty else "none"))
unexpected = [name for name in empty if not fnmatch.fnmatch(name, "fake*")]

problems = []
if copies != 4:
    problems.append(f"{copies} partition copies instead of 4")
if cells == 0:
    problems.append("the partition cell holds no layout")
if unexpected:
    problems.append("empty cells besides the SRAMs: " + " ".join(unexpected))
if problems:
    print("GDS FAIL: " + ", ".join(problems))
    sys.exit(1)
print("GDS PASS: the partitions' and cells' layouts are merged; the SRAM cells stay empty because the kit's SRAM views have no layout")
