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
