Jerboa-CP release notes
=======================

Release 1.0
-----------

Release 1.0 is built from commit 498f3d9 by ``make signoff`` on a clean clone, whose
build folder started as a copy of the folder in which the tile had been rebuilt at that
commit's files (Routing of both levels, eighth pass). Every stage of both levels
matched, and the partition's databases are byte for byte those of the clean build of
commit f1d6897. ``make signoff`` also writes the hand-off set (``make handoff``), runs
the whole sign-off of the partition and of the tile and the project's own checks.
``signoff run --release`` then ran on each level. The partition is signed off. The tile
is not: its whole run is OPEN on hold at FF (-3.878 ps, two endpoints of ntf_ready) and
on its static drop, which stays open as a tool item; under the release bars both fail.

The sections below that name commit dc8d105 describe the seventh pass's build and
have not been brought up to the eighth pass; the eighth pass's figures are in the
README and in Routing of both levels, eighth pass.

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
``make signoff``                       9 passed, 3 failed (3,808 s)
partition, whole run                   SIGNOFF PASS partition: 27 passed
tile, whole run                        SIGNOFF FAIL tile (not signed off): 23 passed;
                                       failed: routing, lvs, parasitics, slack; open:
                                       ir
partition, ``--release``               SIGNOFF PASS partition: 28 passed
tile, ``--release``                    SIGNOFF FAIL tile (not signed off): 24 passed;
                                       failed: routing, ir, lvs, parasitics, slack
=====================================  ===============================================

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

- Three open nets at the tile (_05458_, _06137_, net2839), left by the hold ECO's and
  the clean-up stage's detailed routes.
- Hold at the tile: -7.65 ps at FF on ntf_ready into u_builder.room_used[0], and
  -0.66 ps at TT on u_part0/cn_data[250] into chain_data[250].
- Hold in the flat timing across the hierarchy: -19.4 ps at SS and -13.5 ps at FF.
- Static IR drop at the tile in sign-off (2.388% VDD, 3.4457% VSS), a tool item: sign-off
  joins each partition's current at the middle of its M6 straps. The own check passes.
- Clock trunks off their layers at both levels after three attempts.
