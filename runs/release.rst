Release 1.0 verdicts
====================

Release 1.0 is the release build of commit 498f3d9 (runs/routing.rst, eighth pass).
After `make signoff`, `signoff run signoff/LEVEL.toml --release` ran on each level in
the same clone, each with a folder of its own (--out), so that the whole runs' reports
stayed in build/signoff. Their verdict lines, word for word:

::

    SIGNOFF PASS partition: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults
    SIGNOFF FAIL tile (not signed off): 27 passed; failed: ir, slack; not applicable: lock, frozen, antenna, rebuilt, faults

Under the release bars an open item fails, so the pending rows count as failures here.
The tile fails on hold at FF (-3.878 ps, two endpoints of ntf_ready) and on its static
drop (2.388% VDD at u_part3 and 3.4457% VSS at u_part0, the tool: row). The partition
passes the release bars, its record check included. Release 1.0 is signed off at the
partition and not at the tile.

The whole runs and `make signoff` of the same build:

::

    SIGNOFF PASS partition: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF OPEN tile (not signed off): 26 passed; open: ir, slack; not applicable: lock, frozen, antenna, rebuilt, faults, record
    11 passed, 1 failed
    make signoff took 2712 s

The failed step is own-rules (clock trunks at both levels).
