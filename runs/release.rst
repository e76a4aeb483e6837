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
