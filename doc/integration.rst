Jerboa-CP integration notes
===========================

The tile is delivered as a hard macro with its GDS, LEF abstract, netlist, SPEF and
plain SDC, and its partition with a LEF abstract and Liberty timing views at the slow,
typical and fast corners (Jerboa-CP hand-off notes). The switch places sixteen
tiles. Each tile serves eight 400G ports, two for each partition, so a tile's west
edge faces the queue manager of those eight ports and its east edge faces their
egress scheduler.

Placement and edges
-------------------

The tile is taller than wide (1.4:1). Its west edge carries the descriptor and header
inputs, four groups from north to south in partition order. Its east edge carries the
descriptor outputs in the same order and, near the south end, the notification stream.
``clk_core`` enters at the middle of the east edge, level with the channel between
``u_part1`` and ``u_part2`` (y = 174.96 um), where no other port stands. The ring
clock, the resets, the register ring and scan enter at the south edge. Release 1.0 had
``clk_core`` at the south edge too. The tile routes
signals on M1 to M7. M8 and M9 carry the supply, and the chip's bumps feed them
directly on a 40 um grid, VDD and VSS offset by 20 um. One M7 track in four (index 0
mod 4 from the tile's west edge) is left free of any shape, supply included, for the
chip's own routing over the tile.

Clocks and resets
-----------------

``clk_core`` (943 ps) and ``clk_ring`` (8 ns) are asynchronous to each other. The
hand-off notes give the insertion delay of both trees at the tile's ports. Each reset is synchronous
to its own clock, active low, and must be held for at least 4 clk_ring cycles. The
resets may be applied alone or together and in either order. The number of cycles
from a reset edge to its effect is given in the interface document (Jerboa-CP
interface, Resets). Descriptors offered before edge m+4 are ignored, m being the edge
at which rst_core_n is sampled high.

Timing budgets at the boundary
------------------------------

=====================  ==========  ===============================================
Interface              Budget      Neighbour
=====================  ==========  ===============================================
descriptor, header in  380 ps      adjacent queue manager, driver BUFx2
descriptor out         425 ps      egress scheduler, 5 fF
notification stream    515 ps      MAC insertion across the die, 10 fF, both ways
register ring          4 ns        ring neighbours, both ways
scan                   5 ns        test controller, shift mode only
=====================  ==========  ===============================================

Budgets are the delay outside the tile, counted from the mean clock arrival at the
tile's port registers, at the slow corner. The tile meets them with 28 ps of setup
uncertainty and 5% on-chip variation inside.

Register ring
-------------

The tile is one node of the switch's register ring. A frame addressed to the tile
has hop count 0 when it arrives. Its unit field selects one partition (0 to 3, in
order north to south) or the top (4). The node adds a fixed 12 clk_ring cycles of
latency to the ring, whether or not a frame is addressed to it. After rst_core_n the
node answers with error for a short window; the ring controller retries such
accesses.

Test
----

Scan uses full-scan flops with synchronous resets. There are nine chains. Chains 0 to
7 are on clk_core and chain 8 on clk_ring, so the test controller must shift chain 8
with clk_ring. Both clocks run at 10 ns in shift mode with ``scan_en`` high. Every
scan flop of the ASAP7 library inverts its scan data, so the expected output of a
chain depends on its length, which the run records give.

Power
-----

The supplies are VDD and VSS, both reached on M9. The static drop within the tile is
held to 2.5% of the supply, shared as 1.5% for the top and 1.0% for each partition,
with each 1R1W macro drawing 3 mW and each single-port macro 4 mW in the analysis.
