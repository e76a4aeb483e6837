Jerboa-CP release notes
=======================

Release 1.0
-----------

Release 1.0 is built from commit 8509ab9 by ``make signoff`` on a clean clone, whose
build folder started from the stages of a clean build of commit 1f3cf14 that matched by
content hash (Routing of both levels, sixth pass). ``make signoff`` also writes the
hand-off set (``make handoff``), runs the whole sign-off of the partition and of the
tile and the project's own checks. ``signoff run --release`` then ran on each level.
The release is not signed off: the partition is open on clock slew and the tile fails
on one open net. Commit 69a4e6a, after the release, changes the tile's hold ECO to mend
that net and has not been built through.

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
``make signoff``                       7 passed, 5 failed (3,147 s)
partition, whole run                   SIGNOFF OPEN partition (not signed off): 26
                                       passed; open: clocks
tile, whole run                        SIGNOFF FAIL tile (not signed off): 24 passed;
                                       failed: routing, lvs, parasitics; open: levels
``signoff run --release``, both        see the release record (Runs, release.rst)
=====================================  ===============================================

Changes since the fifth pass
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

- The floorplan fixes both outlines at the figures frozen with the RTL (203.904 x
  77.760 um and 247.104 x 347.760 um), which the limits now bound as goals.
- optimize_mirroring is left out of detailed placement and the clock-tree stage, since
  the installed placer's mirroring does not repeat. Two runs of each level's placed and
  clock-tree stages give identical DEF.
- The rules report counts every clock net without a register or macro clock pin among
  its loads as a trunk, and the routed stage lifts the same nets onto the trunk layers.
- The tile's LEF keeps the 966 free M7 tracks open.
- The hand-off set, its plain SDC and the check that they give sign-off's slack.

Open in this release
~~~~~~~~~~~~~~~~~~~~

- The tile's open net on scan_in[8], left by the hold ECO's port repair.
- The partition's clock slew: 3 flop clock pins at 69.0 ps at TT against 60 ps.
- Hold at FF in the flat timing across the hierarchy (-6.0 ps).
- Static IR drop at the tile in sign-off (2.41% VDD, 3.48% VSS), a tool item: sign-off
  joins each partition's current at the middle of its M6 straps. The own check passes.
- Clock trunks off their layers at both levels after three attempts.
