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

![Routed tile](runs/tile_routed.png)

The partition is signed off: the whole sign-off run of its fourth pass ends
``SIGNOFF PASS partition``. The tile is routed to GDS, but it is not signed off: it was
routed on the third pass's partition views, and against the fourth pass's views its
whole sign-off run ends ``SIGNOFF FAIL``: hold misses at 19 top registers fed straight
from u_part2, and the partition's LEF changed between the passes; IR drop and one clock
pin's slew are open (see Status). Its DRC, with the power grids mended, and its signal
slew now pass; their checks failed in that run only on pending rows under which nothing
failed any more, which have been removed since.

Targets and results
-------------------

Partition figures are from its fourth pass: `make partition-route partition-abstract`
at commit 1d6c76e, then the threshold-voltage ECO stage of commit 4e191c4, and the whole
`signoff run --record signoff/partition.toml` on the result (runs/routing.rst,
partition, fourth pass; figures in runs/signoff.csv). The hold ECO stage added at commit
7932516 and the reorganized swap script of commit 2944848 leave that partition unchanged
(same netlist, DEF and views), so its build stamps match the flow as committed. Tile figures are from its fourth pass: `make tile-route` at commit
1d6c76e on the third pass's partition views, then the threshold-voltage ECO and the
final stage on the fourth pass's views, and the whole `signoff run --record
signoff/tile.toml` on that (runs/routing.rst, tile, fourth pass). The tile's hold ECO
stage did not finish, so its final database was made from the swaps' database, and its
build stamps from the ECO stages on do not match the flow as committed (commit 2944848
reorganizes the swap script without changing what it does). Slack is sign-off's, with
extracted parasitics.

| Target | Specification | Measured | State |
|---|---|---|---|
| clk_core at SS, 0.63 V, 100 C | 943 ps | partition: setup +9.11 ps, hold +4.65 ps over both modes and three corners; tile: setup met in both modes at all three corners, hold -17.8 ps at TT (-17.6 ps at SS, -15.6 ps at FF) at up to 19 top registers fed by u_part2's cfg_rdata; flat across the hierarchy (scripts/flat_timing.tcl): setup +4.1 ps and hold -26.1 ps at SS, setup +185.2 ps and hold -20.3 ps at FF | partition met; tile open: hold missed |
| descriptor latency | exactly 10 cycles | 10 to 10 (bench) | met |
| throughput | 4 descriptors per cycle per tile | 4.000 (bench) | met |
| notification stream | at most one frame per 3 cycles | 0.333 frames per cycle sustained (bench) | met |
| queues per partition | 8 to 24 | 8, chosen from the cell count (runs/num_queues.rst) | met |
| cells per partition | about 24,000 | 33,237 synthesized, 36,868 routed | over the estimate, see runs/num_queues.rst |
| cells at the top | about 12,000 | 21,776 routed (scripts/check_implementation.py), most of them hold buffers | over the estimate |
| cells in the tile | about 108,000 | 169,248 routed (scripts/check_implementation.py) | over the estimate |
| SRAM macros | 22 | 22 (5 per partition, 2 at the top) | met |
| partition utilization at the floorplan | 53% | 52.6% at the floorplan | met at the floorplan |
| die area | | partition 203.904 x 77.760 um (15,856 um2), tile 247.104 x 347.760 um (85,933 um2) | |
| tile outline | 1.4:1, channels at most 12 um | 1.407, 8.64 um channels | met |
| SLVT share | at most 25% | routed partition 5.7%, routed top 5.7%, whole tile 5.7% | met |
| clock skew and insertion delay | balanced trees; port registers within 5% or 30 ps of the mean | partition: port skew 32.4 ps at SS (limit 47.2 ps), clock slew 41.1 ps at TT (sign-off); tile: 14 of sign-off's 16 clock items pass; clock slew 83.1 ps at 1 of 5,402 pins at TT (u_band0.cfg_write) | partition met; tile open |
| manufacturability rules | zero violations on the routed database | padding and M7 tracks clean at both levels; clock trunks partly off their layers (partition 62 of 185 nets, 93.20 um; tile 47 of 120 nets, 242.01 um) | open: missed |
| static IR drop | 1.0% partition, 1.5% top | partition 0.996% VDD, 0.875% VSS (sign-off); tile (sign-off) 0.928% VDD and 1.015% VSS at the top's own cells, 2.42% VDD and 3.48% VSS at the partitions' supply terminals; with the partitions' current spread over their strap crossings (scripts/tile_ir.tcl) 0.962% VDD and 1.031% VSS at the top's cells, 0.381% and 1.036% at the crossings | partition met; tile met by the own check, open in sign-off (see Status) |
| coverage | 90% of lines and branches | partition 99.1% / 98.6%, tile 99.5% / 98.9% | met |
| mutants | 85% of 30, 70% of 20 in control | both levels pass sign-off's mutant check | met |
| sign-off | SIGNOFF PASS at every level | partition SIGNOFF PASS; tile SIGNOFF FAIL: slack (hold) and macros (the partition's LEF) fail; drc and electrical failed only on pending rows under which nothing failed any more (removed since); ir and clocks open | not signed off at the tile |

Status
------

Closed: the specification and interface (doc/), the Python reference model, the RTL
of both levels at full size with NUM_QUEUES = 8, the vector testbench with ten runs,
constraints by mode, and the team's flow from RTL to GDS with a stage database each
(synthesis, floorplan, scan, placement, clock tree, global and detailed routing, three
ECO stages on the routed database, fill and extraction, GDS, the partition's abstract
with one timing view per corner, and `make views` and `make signoff`). The partition is
built from committed files through GDS and its abstract by `make partition-route
partition-abstract`, and its whole sign-off run passes every check, static IR drop
included (0.996% on VDD). Its scan shift simulation passes on all eight chains. The
power grids now keep the kit's rules that the third pass broke (M4.W.3 at the sketch
macros' supply vias, M9.W.5 on the M9 straps, V7.M7.EN.1 at the M7 bundles' north
ends; runs/routing.rst, fourth pass), and the tile's routed signal slew, which missed on
13 pins, now passes. The tile's implementation targets, scan port proof and own IR check
pass (see runs/own_scripts.rst).

RTL freeze is declared at commit 309638f. The RTL itself last changed at commit
ccae0e7, and no later commit touches rtl/. Coverage runs in CI (`make ci-function`).
From here an RTL change needs a reason from a report, a review or a failing test.

The tile has one timing exception inside a clock beyond those of the partition: in
functional mode the scan inputs' setup is not checked, since the plan budgets scan
ports in shift mode only and scan_en = 0 keeps SI out of every flop there (hold stays
checked in both modes). scripts/check_scan_ports.py proves that reach on the netlists
(runs/own_scripts.rst). Since that exception makes sign-off's crossing search take the
scan inputs as asynchronous in functional mode, signoff/tile.toml lists scan_in into
u_part0's scan_in as a static crossing there, with that reason.

Open, in the order we expect to close them:

- The tile rebuilt on the fourth pass's partition views. The tile was routed on the
  third pass's views; the fourth pass's partition launches cfg_rdata up to 38 ps sooner,
  so 19 of u_part2's cfg_rdata outputs, which reach top registers with no cell between,
  miss hold by up to 17.6 ps at SS, and sign-off's macro check finds the partition's LEF
  obstructions 48 nm lower than in the LEF the tile was routed with. The hold ECO stage
  (hold buffers routed incrementally) was tried on this tile: its detailed route of 24
  buffers and 44 nets ran for over an hour in the router's repair of stubborn tiles and
  was stopped. A `make tile-route` on the current views (about 2 h on 8 threads) repairs
  hold at the global route, as the flow does.
- Clock slew at the tile: 83.1 ps at TT at u_band0.cfg_write (limit 60 ps), which the tree
  builder hangs 106 um from its leaf buffer. A repeater midway along that branch, in
  the tile's clock-tree step, left the stage's slack unchanged (+1.39 ps setup, +7.42 ps
  hold) on this pass's placement; it has not been taken through routing and is not in
  the flow.
- Static IR drop at the tile in sign-off (a 'tool:' row in signoff/pending). The top's
  own cells read 0.928% on VDD and 1.015% on VSS, within 1.5%, but the worst points,
  2.42% and 3.48%, are the partitions' supply terminals, where sign-off's solver joins
  each partition's whole current to the middle of each of its 201.7 um M6 supply straps
  and so charges the straps' own resistance, the partition's share, to the top.
  scripts/tile_ir.tcl, which spreads that current over the straps' crossings with the
  top's M7, stands in and passes (0.962% and 1.031% at the top's cells).
- Clock trunks held to M5 and M6 (M6 and M7 at the top). The routed stage lifts the
  trunks' global-route guides onto those layers (flow/trunk_guides.tcl); the partition
  now has 93.20 um of trunk wire off them in 62 of 185 nets (626.67 um before), the
  tile 242.01 um in 47 of 120 nets.
- `make signoff` has not been run from a clean checkout, so its time is not known. On
  the fourth pass the partition's stages from the power grid to its abstract took about
  2 h 30 min and the tile's about 2 h on 8 threads, with both levels sharing the 15
  cores; the whole sign-off runs took about 20 min (partition) and about 40 min
  (tile, `-j 10`). `make views` has not been run on these databases.

Running it
----------

The test command is `make ci`, which `.ci/run` calls. It checks that the test
vectors match their generator, runs the four-state reset simulation, runs the
sign-off command's lock, design, bench, coverage and mutant checks at both levels,
takes the partition through global placement with the flow's own checks, and runs
the sign-off command's early checks at both levels. It ends with a line
`N passed, N failed`. On a clean clone of commit 5de36e2, with an empty HOME, it
passed in 771 s (13 minutes, 5 steps) on a 15-core machine, most of it in the early
check of the tile, which needs the partition's placed abstract and the tile's
synthesis; the later commits change the routed stage's trunk guides, which CI does not
run, and the documents. The early
check takes that abstract from the placed partition (ABSTRACT_SOURCE=placed), so CI
never routes.

Other targets:

| Target | What it does |
|---|---|
| `make partition-place` | partition from RTL to detailed placement, a database per stage in build/partition |
| `make partition-route` | partition through the clock tree, routing, the three ECO stages, fill, extraction and GDS |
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
