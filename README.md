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

Bench, coverage and mutant figures are from `make ci-function` on a clean clone of
commit 309638f (runs/function.rst). Placement figures are from `make partition-place
tile-place` at commit 76c4a2f (runs/placement.rst), at the slow corner with ideal
clocks. Later commits changed only documents and the project's own scripts.

| Target | Specification | Measured | State |
|---|---|---|---|
| clk_core at SS, 0.63 V, 100 C | 943 ps | partition WNS +6.45 ps, tile WNS -3.11 ps after placement | open: clock trees and routing not run |
| descriptor latency | exactly 10 cycles | 10 to 10 (bench) | met |
| throughput | 4 descriptors per cycle per tile | 4.000 (bench) | met |
| notification stream | at most one frame per 3 cycles | 0.333 frames per cycle sustained (bench) | met |
| queues per partition | 8 to 24 | 8, chosen from the cell count (runs/num_queues.rst) | met |
| cells per partition | about 24,000 | 33,168 placed | 38% over the estimate, see runs/num_queues.rst |
| cells at the top | about 12,000 | 15,804 placed, port buffers included | over the estimate |
| SRAM macros | 22 | 22 (5 per partition, 2 at the top) | met |
| partition utilization at the floorplan | 53% | 52.6% | met |
| tile outline | 1.4:1, channels at most 12 um | 247.1 x 347.8 um (1.407), 8.64 um channels | met |
| SLVT share | at most 25% | partition 5.3%, tile 7.1% after placement | met so far |
| manufacturability rules | zero violations on the routed database | padding and M7 tracks clean after placement | open: no routed database |
| static IR drop | 1.0% partition, 1.5% top | not run | open |
| coverage | 90% of lines and branches | tile 99.5% / 98.9%, partition 99.1% / 98.6% | met |
| mutants | 85% of 30, 70% of 20 in control | tile 27/30 and 20/20, partition 29/30 and 19/20 | met |
| sign-off | SIGNOFF PASS at every level | function checks and early checks only | not signed off |

Status
------

Closed: the specification and interface (doc/), the Python reference model, the RTL
of both levels at full size with NUM_QUEUES = 8, the vector testbench with ten runs,
constraints by mode, and the team's flow through detailed placement of the partition
and of the tile on the partition's abstract. The sign-off command's lock, design,
bench, coverage and mutant checks pass at both levels, and its early checks pass on
the placed partition and the synthesized tile.

Open, in the order we expect to close them:

- clock trees (partition trunk on M5 and M6, top trunk on M6 and M7, balanced to the
  partition's insertion delay), hold repair, routing, fill and GDS of both levels;
- the partition's routed abstract and timing views, and the hand-off views (GDS, LEF,
  Liberty, netlist, SPEF, SDC) from make;
- the whole `signoff run` at both levels, with its misses listed in signoff/pending;
- the project's own checks on the routed databases: the manufacturability rules
  report, flat timing across the hierarchy, the scan shift simulation through every
  chain, and the implementation targets (runs of these scripts on placed databases
  are in runs/);
- the tile's scan chains: the scan shift simulation of the placed tile confirms only
  the clk_ring chain (runs/own_scripts.rst), and the cause is not found yet;
- flat timing across the hierarchy, which reads -35.3 ps of setup at the slow corner
  with ideal clocks where each level alone meets its budget;
- IR drop with the bump sources and the split of 1.5% top and 1.0% partition;
- RTL freeze, which is not declared yet.

The design is not signed off.

Running it
----------

The test command is `make ci`, which `.ci/run` calls. It checks that the test
vectors match their generator, runs the four-state reset simulation, runs the
sign-off command's lock, design, bench, coverage and mutant checks at both levels,
takes the partition through global placement with the flow's own checks, and runs
the sign-off command's early checks at both levels. It ends with a line
`N passed, N failed`. On a clean clone of commit 70666da it took 1,705 s (28
minutes), most of it in the early check of the tile, which needs the partition's
abstract and the tile's synthesis (919 s).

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
