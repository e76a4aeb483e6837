Release 1.0 verdicts
====================

Release 1.0 is the build of commit 8509ab9 (runs/routing.rst, sixth pass, release
build). After `make signoff`, `signoff run signoff/LEVEL.toml --release` ran on each
level in the same clone, each with a folder of its own (--out), so that the whole runs'
reports stayed in build/signoff. Their verdict lines, word for word:

::

    SIGNOFF FAIL partition (not signed off): 27 passed; failed: clocks; not applicable: lock, frozen, antenna, rebuilt, levels, faults
    SIGNOFF FAIL tile (not signed off): 23 passed; failed: routing, ir, lvs, parasitics, levels, record; not applicable: lock, frozen, antenna, rebuilt, faults

Under the release bars an open item fails, so the pending rows count as failures here.
The partition fails on its clock slew (3 of 8,639 flop clock pins at 69.047 ps at TT,
limit 60 ps). The tile fails on the open scan_in[8] net (routing, LVS and parasitics),
on its static drop (2.4137% VDD at u_part3 and 3.4827% VSS at u_part0, the tool: row),
on its levels check, since the partition's run does not pass, and on its record check,
because runs/signoff.csv holds the tile's whole run of the same build, which counted the
partitions at no power (runs/routing.rst). Release 1.0 is not signed off.

The whole runs and `make signoff` of the same build:

::

    SIGNOFF OPEN partition (not signed off): 26 passed; open: clocks; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF FAIL tile (not signed off): 24 passed; failed: routing, lvs, parasitics; open: levels; not applicable: lock, frozen, antenna, rebuilt, faults, record
    7 passed, 5 failed
    make signoff took 3147 s
