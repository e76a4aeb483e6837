Release 1.2 verdicts
====================

Release 1.2 takes in the mended notification builder (commit cff43f8), whose hold-off
table now gets the time of a grant's decision. It is built on one machine with 12
threads a stage. ``make partition-route partition-abstract`` ran from an empty build
folder, and ``make tile-route`` built the tile from synthesis at commit cff43f8 up to the
hold ECO. The ECO clean-up stage then stopped (below), and commit 13d5ee2 mended it;
``make tile-route`` there ran that stage, the final stage and the GDS, and ``make
signoff`` ran at 13d5ee2. The partition's synthesis ran again, since the RTL is one of
its inputs, and gave the same netlist, so every later partition stage kept its database:
final.odb is a3b0e3a5, as in releases 1.0 and 1.1. `signoff run signoff/LEVEL.toml
--release` then ran on each level, each with a folder of its own (--out). Verdict
lines, word for word:

::

    SIGNOFF PASS partition: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF FAIL tile (not signed off): 29 passed; failed: ir; not applicable: frozen, antenna, rebuilt, faults

The whole runs (with --record) and `make signoff`:

::

    SIGNOFF PASS partition: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF OPEN tile (not signed off): 28 passed; open: ir; not applicable: frozen, antenna, rebuilt, faults, record
    11 passed, 1 failed
    make signoff took 2420 s

These runs were made in the project's own checkout, so the lock check ran and passed;
the earlier releases' clones stood outside it, where the lock check does not apply.
The failed step is own-rules (clock trunks at both levels: partition 60 of 318 nets,
40.20 um; tile 25 of 159 nets, 20.86 um). The tile's drop reads 2.388% VDD and 3.4457%
VSS, as in releases 1.0 and 1.1.

ECO clean-up on the rebuilt tile
--------------------------------

The hold ECO put in 195 BUFx2 where the new placement left 197 endpoints between 3.9
and 4.0 ps of hold at FF, under its 4 ps margin, and its routing left 9 markers, shorts
on M2 and M3 at the west header inputs. The clean-up stage stopped:

::

    ECO clean: 18 of the 18 nets have no guides, so every net is routed globally again
    ECO clean, round 1: 18 nets routed again
    [INFO DRT-0157] Number of guides:     0
    [ERROR DRT-0626] Guide loading failed.

The stage routed every net globally from scratch to give the 18 marker nets guides, and
only then removed their wires. Run by hand on the hold ECO's database, that global route
reported a demand of 0 on every layer and left no net with a guide: the global router
leaves every net that has wire alone. At commit 13d5ee2 each round removes the marker
nets' wires first and then routes the nets without guides globally, and stops with an
error if one still has none. The stage then routed the 18 nets in one round with 0
violations.

A clean clone of commit 13d5ee2, built from an empty folder, repeats this build: the same
partition and tile databases byte for byte and the same sign-off figures
(runs/repeatability.rst, release 1.2).

Figures against release 1.1
---------------------------

=============================================  ==================  ==================
Figure                                         Release 1.1         Release 1.2
=============================================  ==================  ==================
partition static drop, VDD / VSS (sign-off)    0.945% / 0.873%     0.862% / 0.857%
tile setup, SS (sign-off)                      +3.823 ps           +0.414 ps
tile hold, FF / TT / SS                        +4.907 / +13.67 /   +4.062 / +12.67 /
                                               +26.74 ps           +27.13 ps
flat timing, SS setup / FF hold                +3.8 / +3.9 ps      +0.4 / +3.9 ps
clock_arrival_clk_core, SS / TT / FF           457.6 / 348.1 /     445.6 / 338.4 /
                                               287.9 ps            279.4 ps
tile port skew, SS                             34.8 ps             45.3 ps
tile clock slew, TT                            59.4 ps             34.6 ps
hold ECO cells                                 4                   195
top's routed cells                             18,850              18,567
tile power, workload                           225.18 mW           225.19 mW
top's clock power                              2.048 mW            2.033 mW
own drop check at the top's cells, VDD / VSS   1.127% / 1.288%     0.936% / 1.040%
tile trunks off their layers                   29 of 156, 21.70    25 of 159, 20.86
                                               um                  um
=============================================  ==================  ==================

The tile's worst setup path at SS runs from the ``ntf_ready`` input to the frame FIFO's
count register (+0.414 ps), and its port skew is 1.85 ps inside the 47.15 ps limit. Both
are met. The flow was not changed to widen them, and they were not worked on. The hold
ECO's derate on the partition view stays at 1.085, the figure measured on release 1.1;
``make tile-hold-gap`` was not run on this build, and flat timing passes at FF with
+3.9 ps of hold.

Release 1.1 verdicts
====================

Release 1.1 is built from commit d12a9bf in a clean clone with an empty build folder:
``make partition-route partition-abstract`` started at commit 793229b, the clone moved to
d12a9bf during its routing stage (which changes only the tile's hold ECO derate), and
`make signoff` at d12a9bf found every partition stage unchanged and built the tile from
synthesis, 12 threads a stage. The partition's final.odb (a3b0e3a5) and timing views are
byte for byte release 1.0's. `signoff run signoff/LEVEL.toml --release` then ran on each
level in the same clone, each with a folder of its own (--out). Verdict lines, word for
word:

::

    SIGNOFF PASS partition: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults
    SIGNOFF FAIL tile (not signed off): 28 passed; failed: ir; not applicable: lock, frozen, antenna, rebuilt, faults

The whole runs (with --record) and `make signoff`:

::

    SIGNOFF PASS partition: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF OPEN tile (not signed off): 27 passed; open: ir; not applicable: lock, frozen, antenna, rebuilt, faults, record
    11 passed, 1 failed
    make signoff took 5320 s

The failed step is own-rules (clock trunks at both levels: partition 60 of 318 nets,
40.20 um; tile 29 of 156 nets, 21.70 um). The tile's drop reads 2.388% VDD and 3.4457%
VSS, as in release 1.0. The tile's figures: setup +3.823 ps, hold +4.907 ps (FF), clock
arrival at its registers 457.6 ps at SS, port skew 34.8 ps, clock slew 59.4 ps at TT,
power 225.18 mW. The clock-tree stage repeats: its DEF's SHA-256 begins 8c4a85d8 in the
partition and bcd3870c in the tile in two runs each (the trial builds and this one). From
the threshold-voltage swaps on, the tile's databases differ in byte order between runs,
because the swaps come in another order, while their DEFs are the same (final.def
1541acf7 in both).

Release 1.0 verdicts
====================

Release 1.0 is the release build of commit 479f50f (runs/routing.rst, ninth pass): the
partition built from an empty build folder at commit 29e4545, then `make signoff` in
the same clone at commit 479f50f, which built the tile from synthesis. After `make
signoff`, `signoff run signoff/LEVEL.toml --release` ran on each level in the same
clone, each with a folder of its own (--out), so that the whole runs' reports stayed in
build/signoff. Their verdict lines, word for word:

::

    SIGNOFF PASS partition: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults
    SIGNOFF FAIL tile (not signed off): 28 passed; failed: ir; not applicable: lock, frozen, antenna, rebuilt, faults

Under the release bars an open item fails, so the pending row counts as a failure here.
The tile fails on its static drop alone (2.388% VDD at u_part3 and 3.4457% VSS at
u_part0, the tool: row). The partition passes the release bars, its record check
included. Release 1.0 is signed off at the partition and not at the tile.

The whole runs and `make signoff` of the same build:

::

    SIGNOFF PASS partition: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF OPEN tile (not signed off): 27 passed; open: ir; not applicable: lock, frozen, antenna, rebuilt, faults, record
    11 passed, 1 failed
    make signoff took 4884 s

The failed step is own-rules (clock trunks at both levels).
