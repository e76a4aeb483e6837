Release 1.0 verdicts
====================

Release 1.0 is the release build of commit dc8d105 (runs/routing.rst, seventh pass).
After `make signoff`, `signoff run signoff/LEVEL.toml --release` ran on each level in
the same clone, each with a folder of its own (--out), so that the whole runs' reports
stayed in build/signoff. Their verdict lines, word for word:

::

    SIGNOFF PASS partition: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults
    SIGNOFF FAIL tile (not signed off): 24 passed; failed: routing, ir, lvs, parasitics, slack; not applicable: lock, frozen, antenna, rebuilt, faults

Under the release bars an open item fails, so the pending rows count as failures here.
The tile fails on its three open nets (routing, LVS and parasitics), on hold at FF and
TT, and on its static drop (2.388% VDD at u_part3 and 3.4457% VSS at u_part0, the tool:
row). The partition passes the release bars too, its record check included. Release 1.0 is
signed off at the partition and not at the tile.

The whole runs and `make signoff` of the same build:

::

    SIGNOFF PASS partition: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF FAIL tile (not signed off): 23 passed; failed: routing, lvs, parasitics, slack; open: ir; not applicable: lock, frozen, antenna, rebuilt, faults, record
    9 passed, 3 failed
    make signoff took 3808 s
