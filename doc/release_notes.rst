Jerboa-CP release notes
=======================

Release 1.2
-----------

Release 1.2 mends the hold-off of a source whose grant waited for frame FIFO room. It
is built at commit 13d5ee2 on one machine, 12 threads a stage: the partition from an
empty build folder by ``make partition-route partition-abstract``, the tile from
synthesis by ``make tile-route``, and then ``make signoff``. The partition's databases
are byte for byte those of releases 1.0 and 1.1. A clean clone of commit 13d5ee2, built
from an empty folder, gave the same databases of both levels byte for byte.

What changed
~~~~~~~~~~~~

- The notification builder writes into the hold-off table the time count of the cycle
  before its grant decision. It wrote the time of the lookup, so a grant that waited
  longer than ``HOLDOFF_INTERVAL`` for FIFO room, which takes about 10 us of
  ``ntf_ready`` low at the reset interval, let a second frame of the same source
  through three cycles later. The interface and the specification state the new time,
  and the test case ``holdoff_wait`` covers it.
- The tile's layout is rebuilt from synthesis with the same floorplan, pins and clock
  distribution as release 1.1.
- The partition's static drop is taken with sources where the tile's M7 bundles cross
  its M6 straps, a bundle of each net every 5.376 um: 0.862% on VDD and 0.857% on VSS,
  where release 1.1 gave 0.945% and 0.873% with sources for bundles every 10.752 um.
- The partition's layout, pins and timing views are unchanged.

Verdicts
~~~~~~~~

=====================================  ===============================================
Run                                    Verdict
=====================================  ===============================================
``make signoff``                       11 passed, 1 failed (2,420 s), own-rules
partition, whole run                   SIGNOFF PASS partition: 28 passed
tile, whole run                        SIGNOFF OPEN tile (not signed off): 28 passed;
                                       open: ir
partition, ``--release``               SIGNOFF PASS partition: 29 passed
tile, ``--release``                    SIGNOFF FAIL tile (not signed off): 29 passed;
                                       failed: ir
=====================================  ===============================================


Release 1.1
-----------

Release 1.1 changes the clock distribution of the tile and nothing in the RTL's function.
It is built from commit d12a9bf in a clean clone with an empty build folder. ``make
partition-route partition-abstract`` was started there at commit 793229b, and the clone
moved to d12a9bf during its routing stage, which changes only the hold ECO script, whose
derate acts at the tile alone. ``make signoff`` at d12a9bf found every partition stage's
inputs unchanged and built the tile from synthesis. The partition's databases and views
are byte for byte release 1.0's. ``signoff run
--release`` then ran on each level.

What changed
~~~~~~~~~~~~

- ``clk_core`` enters at the middle of the tile's east edge (M4, y = 174.972 um), level
  with the channel between ``u_part1`` and ``u_part2``. Release 1.0 had it at the south
  edge. The ring clock, resets, ring and scan stay at the south edge, and the south pins
  moved up by about 1.5 um to close the gap.
- The partitions' feed runs from the port about 166 um to each partition pin, with
  BUFx12f repeaters at most 40 um apart and the north and south halves buffered on their
  own. The partition pins see about 201 ps at SS, against 344 ps in release 1.0.
- The top's registers and macros hang on one tap at the root. Their tree and its pads
  are SLVT and padded to the partition's latest west port register, which the
  partition's abstract now states for each corner beside its timing view.
- The hold ECO derates the partition view's hold checks by 8.5%, the figure measured by
  ``make tile-hold-gap`` on the new tree, in place of 7%.
- The partition is unchanged.

Verdicts
~~~~~~~~

=====================================  ===============================================
Run                                    Verdict
=====================================  ===============================================
``make signoff``                       11 passed, 1 failed (5,320 s), own-rules
partition, whole run                   SIGNOFF PASS partition: 27 passed
tile, whole run                        SIGNOFF OPEN tile (not signed off): 27 passed;
                                       open: ir
partition, ``--release``               SIGNOFF PASS partition: 28 passed
tile, ``--release``                    SIGNOFF FAIL tile (not signed off): 28 passed;
                                       failed: ir
=====================================  ===============================================


Release 1.0
-----------

Release 1.0 is built from commit 479f50f (Routing of both levels, ninth pass): the
partition by ``make partition-route partition-abstract`` on a clean clone of commit
29e4545 from an empty build folder, then ``make signoff`` in the same clone at commit
479f50f, which changes no input of a partition stage and built the tile from synthesis.
The partition's databases and views are byte for byte those of the eighth pass.
``make signoff`` also writes the hand-off set (``make handoff``), runs the whole
sign-off of the partition and of the tile and the project's own checks. ``signoff run
--release`` then ran on each level. The partition is signed off. The tile is not: its
whole run is OPEN on its static drop alone, which stays open as a tool item, and under
the release bars that item fails.

What is delivered
~~~~~~~~~~~~~~~~~

``make handoff`` writes into build/handoff:

=============  ===================================================================
Level          Files
=============  ===================================================================
tile           GDS with the four partitions merged, netlist, LEF abstract, SPEF
               at the slow, typical and fast extraction corners, plain SDC for
               each mode and corner, rules report
partition      GDS, netlist, LEF abstract, Liberty at the slow, typical and fast
               corners, SPEF at each corner, plain SDC for each mode and corner,
               rules report
both           manifest.tsv with each file's size, SHA-256, the commit and the
               command that made it
=============  ===================================================================

The kit's SRAM views have no layout, so the three SRAM cells stay empty in both GDS
files. Shift-mode timing in OpenSTA needs the kit's flop libraries without the clock
gates' arc condition, which scripts/handoff_liberty.sh writes (Jerboa-CP hand-off
notes).

Verdicts
~~~~~~~~

=====================================  ===============================================
Run                                    Verdict
=====================================  ===============================================
``make signoff``                       11 passed, 1 failed (4,884 s)
partition, whole run                   SIGNOFF PASS partition: 27 passed
tile, whole run                        SIGNOFF OPEN tile (not signed off): 27 passed;
                                       open: ir
partition, ``--release``               SIGNOFF PASS partition: 28 passed
tile, ``--release``                    SIGNOFF FAIL tile (not signed off): 28 passed;
                                       failed: ir
=====================================  ===============================================

Changes since the seventh pass
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

- The hold ECO at the tile times each corner and mode in a session of its own, as
  sign-off does, and mends what those views read.
- It chooses its buffer pin again in each round, walking the worst hold path back by
  pin slack, and judges setup by the views' own setup slack; the two ntf_ready
  endpoints that missed hold at FF in the eighth pass now pass.
- Its views derate the partition view's hold checks by 7%, for the partition's internal
  on-chip variation that the view's hold arcs lack; the constraints give the
  partition's arcs an early delay derate of 0.89.
- No stage ends with a net left without wire (flow/route_check.tcl).
- Flat timing across the hierarchy counts the tile's port budgets from the top's own
  registers, as sign-off does.

Changes since the sixth pass
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

- The partition's clock tree takes clusters of at most 25 um, and flow/clock_leaves.tcl
  moves a leaf driver to its registers or splits the leaf where a register lies more
  than 30 um from it, and moves a register that hangs on a branch net one level down.
  The worst flop clock slew fell from 69.0 to 34.7 ps at TT.
- The tile's hold ECO mends the ports' paths and the paths launched in the partitions
  with a buffer in front of each endpoint under its margin (20 ps and 6 ps), with a
  setup guard, and holds the ports' own nets.
- A clean-up stage after the hold ECO routes the nets of any last router marker again.
- The global-route stage survives the incremental router's GRT-0228 by routing all nets
  again.

Open in this release
~~~~~~~~~~~~~~~~~~~~

- Static IR drop at the tile in sign-off (2.388% VDD, 3.4457% VSS), a tool item: sign-off
  joins each partition's current at the middle of its M6 straps. The own check passes
  (1.028% VDD and 1.190% VSS at the top's cells).
- Clock trunks off their layers at both levels after three attempts (partition 60 of
  318 nets, 40.20 um; tile 34 of 160 nets, 26.44 um).
- 63 west inputs of the tile stay under the hold ECO's 4 ps margin on its derated views
  (worst -0.5 ps there); sign-off and flat timing pass on them.
