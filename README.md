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

![Routed partition](runs/partition_routed.png)

The design is not signed off. RTL and testbench pass the sign-off command's function
checks. The partition is routed to GDS and has had a whole sign-off run, with its
misses listed in signoff/pending. The tile stops at its clock tree, where hold repair
runs out of buffers (see Status).

Targets and results
-------------------

Bench, coverage and mutant figures are from the whole `signoff run
signoff/partition.toml` on the routed partition (runs/routing.rst), and agree with
`make ci-function` on a clean clone of commit 309638f (runs/function.rst). Routed
figures are from the partition database that the stages of commit 21db571 built
through detailed routing (with the first SRAM leaf search, see runs/routing.rst),
finished by the final stage of commit f657db1, and from the second whole sign-off run
on it. Slack is sign-off's, with extracted parasitics.

| Target | Specification | Measured | State |
|---|---|---|---|
| clk_core at SS, 0.63 V, 100 C | 943 ps | partition routed: setup -102.7 ps (49 endpoints), hold -22.4 ps at SS and -36.6 ps at FF | open: missed |
| descriptor latency | exactly 10 cycles | 10 to 10 (bench) | met |
| throughput | 4 descriptors per cycle per tile | 4.000 (bench) | met |
| notification stream | at most one frame per 3 cycles | 0.333 frames per cycle sustained (bench) | met |
| queues per partition | 8 to 24 | 8, chosen from the cell count (runs/num_queues.rst) | met |
| cells per partition | about 24,000 | 33,237 synthesized, 42,216 placed after the tree and 7,069 hold buffers | over the estimate, see runs/num_queues.rst |
| cells at the top | about 12,000 | 15,804 placed before the tree | over the estimate |
| SRAM macros | 22 | 22 (5 per partition, 2 at the top) | met |
| partition utilization at the floorplan | 53% | 52.6% at the floorplan, 59.4% routed | met at the floorplan |
| die area | | partition 203.904 x 77.760 um (15,856 um2), tile 247.104 x 347.760 um | |
| tile outline | 1.4:1, channels at most 12 um | 1.407, 8.64 um channels | met |
| SLVT share | at most 25% | routed partition 5.2%, top 7.1% after placement, whole tile 5.4% (scripts/check_implementation.py) | met so far |
| clock skew and insertion delay | balanced trees; port registers within 5% or 30 ps of the mean | routed partition: mean insertion 318 ps, skew 107 ps, port skew 51.8 ps at SS (sign-off); flat across the hierarchy not run | open |
| manufacturability rules | zero violations on the routed database | partition: padding and M7 clean, 83 of 169 clock trunk nets partly off M5 and M6 | open: missed |
| static IR drop | 1.0% partition, 1.5% top | not measured: the power workload failed on the final netlist | open |
| coverage | 90% of lines and branches | partition 99.1% / 98.6%, tile 99.5% / 98.9% | met |
| mutants | 85% of 30, 70% of 20 in control | partition 29/30 and 19/20, tile 27/30 and 20/20 | met |
| sign-off | SIGNOFF PASS at every level | partition: routing, DRC and LVS clean, the rest of its misses in signoff/pending; tile not run | not signed off |

Status
------

Closed: the specification and interface (doc/), the Python reference model, the RTL
of both levels at full size with NUM_QUEUES = 8, the vector testbench with ten runs,
constraints by mode, and the team's flow from RTL to GDS with a stage database each
(synthesis, floorplan, scan, placement, clock tree, global and detailed routing, an
ECO stage, fill and extraction, GDS, the partition's abstract with one timing view per
corner, and `make views` and `make signoff`). The partition has been taken through
all of it, and the scan shift simulation of its routed netlist passes on all eight
chains.

RTL freeze is declared at commit 309638f, the last commit that changed rtl/. Coverage
runs in CI (`make ci-function`). From here an RTL change needs a reason from a report,
a review or a failing test.

Open, in the order we expect to close them:

- Partition timing. The clock tree spreads the registers' clock arrival over about
  150 ps, and half the scan links join flops below different clock gates, which costs
  7,069 hold buffers and most of the setup miss. The chains should be stitched one
  clock gate at a time before the tree's branches are balanced (runs/routing.rst).
- The routed partition's sign-off misses: setup and hold, clock slew on 11 pins of
  long leaf nets, signal slew at 59 pins and port skew at two registers
  (signoff/pending). Routing, DRC and LVS are clean since the final stage writes the
  database before extraction.
- The header store's clock. The first SRAM clock stage fed it from a gated leaf, which
  sign-off's equivalence, RTL and gate-level checks caught. The stage is corrected and
  an ECO stage moves such a buffer, but on this database the ECO's detailed routing
  began to route the whole partition again (about 3 hours), so it was stopped. The
  partition needs to be rebuilt from its clock tree. Until then its final stage and GDS
  are from a run by hand on the routed database, and its abstract is from the database
  before the patch fix (the same netlist and timing).
- Clock trunks held to M5 and M6 (M6 and M7 at the top) by the flow itself.
- The tile. Its clock tree has the partitions' clock pins at about 217 ps and its own
  registers between 650 and 765 ps at the slow corner, so hold repair runs out of
  buffers (9,468 inserted). The tile's routing, GDS, whole sign-off run, flat timing
  across the hierarchy, the tile's scan shift simulation on the routed netlist, IR drop
  with the bump sources and the hand-off views all wait on it.
- `make signoff` has not been run from a clean checkout, so its time is not known.

The design is not signed off.

Running it
----------

The test command is `make ci`, which `.ci/run` calls. It checks that the test
vectors match their generator, runs the four-state reset simulation, runs the
sign-off command's lock, design, bench, coverage and mutant checks at both levels,
takes the partition through global placement with the flow's own checks, and runs
the sign-off command's early checks at both levels. It ends with a line
`N passed, N failed`. On a clean clone of commit 0e5df04 it passed in 1,994 s (33
minutes) while other runs shared the machine, most of it in the early check of the
tile, which needs the partition's placed abstract and the tile's synthesis. The early
check takes that abstract from the placed partition (ABSTRACT_SOURCE=placed), so CI
never routes.

Other targets:

| Target | What it does |
|---|---|
| `make partition-place` | partition from RTL to detailed placement, a database per stage in build/partition |
| `make partition-route` | partition through the clock tree, routing, the ECO stage, fill, extraction and GDS |
| `make partition-abstract` | LEF and one Liberty view per corner of the routed partition, each in its own session |
| `make tile-place`, `make tile-route` | tile on the partition's abstract, to detailed placement or to GDS |
| `make views` | hand-off views of both levels in build/views: GDS, LEF, Liberty, netlist, SPEF, SDC |
| `make signoff` | both levels to GDS, the whole sign-off run of each, and the project's own checks |
| `make partition-check`, `make tile-check` | constraints, macros, supplies, floorplan and scan targets |
| `python3 tests/gen_cases.py` | regenerates the test vectors from the reference model |

Stages are redone when the content of their inputs changes, not their dates. Make
`build` a link to a folder outside the checkout (for example under /var/cache) to
keep runs between checkouts.

Tools
-----

The project needs the installed sign-off command `signoff` (the project's sign-off;
only SIGNOFF PASS counts; it also writes runs/signoff.csv when run with --record), OpenROAD, Yosys with read_slang, Verilator, Icarus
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
