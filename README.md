Jerboa-CP
=========

Jerboa-CP is the congestion-point tile of a 51.2 Tb/s AI Ethernet switch, built on
ASAP7 for 1.06 GHz (943 ps) at the slow corner. The tile places one hardened
partition four times in a column. Each partition marks every enqueue descriptor with a
heavy-hitter bit from a count-min sketch and with IEEE 802.1Qau style congestion
feedback, exactly 10 cycles after it arrives, and turns sampled packets into
notification requests. The top arbitrates those requests, applies a per-source
hold-off and sends notification frames on one 256-bit stream. Settings arrive over an
8-bit register ring on its own clock.

![Placed partition](runs/partition_placed.png)

The design is not signed off. RTL and testbench pass the sign-off command's function
checks, and both levels are placed at the specification's clock. Clock trees,
routing, GDS and the full sign-off run are still open (see Status).

Targets and results
-------------------

@@TARGETS@@

Status
------

@@STATUS@@

Running it
----------

The test command is `make ci`, which `.ci/run` calls. It checks that the test
vectors match their generator, runs the four-state reset simulation, runs the
sign-off command's lock, design, bench, coverage and mutant checks at both levels,
takes the partition through global placement with the flow's own checks, and runs
the sign-off command's early checks at both levels. It ends with a line
`N passed, N failed`.

Other targets:

| Target | What it does |
|---|---|
| `make partition-place` | partition from RTL to detailed placement, a database per stage in build/partition |
| `make partition-abstract` | LEF and slow and fast Liberty of the placed partition |
| `make tile-place` | tile on the partition's abstract, to detailed placement |
| `make partition-check`, `make tile-check` | constraints, macros, supplies, floorplan and scan targets |
| `python3 tests/gen_cases.py` | regenerates the test vectors from the reference model |

Stages are redone when the content of their inputs changes, not their dates. Make
`build` a link to a folder outside the checkout (for example under /var/cache) to
keep runs between checkouts.

Tools
-----

The project needs the installed sign-off command `signoff` (the project's sign-off;
only SIGNOFF PASS counts), OpenROAD, Yosys with read_slang, Verilator, Icarus
Verilog, KLayout and Python 3.11, and the ASAP7 platform files of
OpenROAD-flow-scripts in `$FLOW_HOME/platforms/asap7`. No kit file is copied into the
repository.

Repository
----------

| Folder | Contents |
|---|---|
| rtl/ | SystemVerilog RTL, one module per file |
| models/ | simulation models of the three SRAM macros and the clock gate |
| tb/ | tile testbench and the four-state reset bench |
| model/ | Python reference model |
| tests/ | case generator and the generated vectors (tests/cases) |
| constraints/ | SDC of each level, by mode |
| flow/ | the OpenROAD Tcl and OpenDB Python stages |
| scripts/ | the project's own checks |
| signoff/ | sign-off configurations, locked limits and the pending list |
| doc/ | specification, interface, integration notes, design review |
| runs/ | run table, run records and layout pictures |
