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

The design is not signed off. The partition is routed to GDS and its whole sign-off
run passes every check but static IR drop. The tile is routed to GDS on an earlier
build of the partition's timing views and has had a whole sign-off run, whose misses
are listed in signoff/pending with the partition's (see Status).

Targets and results
-------------------

Partition figures are from the partition that the flow of commit ddd4ea0 built
(runs/routing.rst, second pass) and from the whole `signoff run --record
signoff/partition.toml` on it, whose figures are in runs/signoff.csv. Tile figures are
from a tile routed by the clock-tree and routing stages of the same commit, starting
from the tile's placement of commit 782a7eb, which was built on the first pass's
partition views and scan order, and from the whole `signoff run --record
signoff/tile.toml` on it with the second pass's partition views and GDS
(runs/routing.rst, tile). Bench, coverage and mutant figures agree with `make
ci-function` on a clean clone of commit 309638f (runs/function.rst). Slack is
sign-off's, with extracted parasitics.

| Target | Specification | Measured | State |
|---|---|---|---|
| clk_core at SS, 0.63 V, 100 C | 943 ps | partition: setup +19.8 ps, hold +4.2 ps over both modes and three corners; tile: setup -59.2 ps (ntf_ready into the frame FIFO), hold -46.9 ps at SS (partition outputs into top registers); flat across the hierarchy: setup -44.7 ps at SS, hold -56.2 ps at SS and -22.2 ps at FF | open: missed at the tile |
| descriptor latency | exactly 10 cycles | 10 to 10 (bench) | met |
| throughput | 4 descriptors per cycle per tile | 4.000 (bench) | met |
| notification stream | at most one frame per 3 cycles | 0.333 frames per cycle sustained (bench) | met |
| queues per partition | 8 to 24 | 8, chosen from the cell count (runs/num_queues.rst) | met |
| cells per partition | about 24,000 | 33,237 synthesized, 37,310 routed (2,107 hold buffers) | over the estimate, see runs/num_queues.rst |
| cells at the top | about 12,000 | 21,716 routed, with 3,856 hold buffers | over the estimate |
| cells in the tile | about 108,000 | 170,956 routed (scripts/check_implementation.py) | over the estimate |
| SRAM macros | 22 | 22 (5 per partition, 2 at the top) | met |
| partition utilization at the floorplan | 53% | 52.6% at the floorplan, 57% routed | met at the floorplan |
| die area | | partition 203.904 x 77.760 um (15,856 um2), tile 247.104 x 347.760 um (85,933 um2) | |
| tile outline | 1.4:1, channels at most 12 um | 1.407, 8.64 um channels | met |
| SLVT share | at most 25% | routed partition 5.8%, routed top 5.8%, whole tile 5.8% | met |
| clock skew and insertion delay | balanced trees; port registers within 5% or 30 ps of the mean | partition: mean arrival 287 ps, skew 63.2 ps, port skew 27.8 ps at SS (sign-off); flat: clk_core arrival 428.6 to 661.8 ps at SS | partition met; flat open |
| manufacturability rules | zero violations on the routed database | padding and M7 tracks clean at both levels; clock trunks partly off their layers (partition 83 of 221 nets, tile 63 of 123) | open: missed |
| static IR drop | 1.0% partition, 1.5% top | partition 1.82% VDD, 1.63% VSS at the sketch-row SRAMs; tile 10.9% VDD, 15.7% VSS, worst at the partitions' supply terminals | open: missed |
| coverage | 90% of lines and branches | partition 99.1% / 98.6%, tile 99.5% / 98.9% | met |
| mutants | 85% of 30, 70% of 20 in control | partition 29/30 and 19/20, tile 27/30 and 20/20 | met |
| sign-off | SIGNOFF PASS at every level | partition SIGNOFF OPEN (ir); tile SIGNOFF FAIL, 24 checks passed, slack, clocks, electrical and ir failed, levels open on the partition | not signed off |

Status
------

Closed: the specification and interface (doc/), the Python reference model, the RTL
of both levels at full size with NUM_QUEUES = 8, the vector testbench with ten runs,
constraints by mode, and the team's flow from RTL to GDS with a stage database each
(synthesis, floorplan, scan, placement, clock tree, global and detailed routing, an
ECO stage, fill and extraction, GDS, the partition's abstract with one timing view per
corner, and `make views` and `make signoff`). The partition has been built from
committed files through GDS and its abstract by `make partition-route
partition-abstract`. Its whole sign-off run passes routing, DRC, LVS,
equivalence, gate simulation, power, slack, clocks and electrical checks, and the scan
shift simulation of its routed netlist passes on all eight chains. The tile is routed
to GDS with no router violation, and its whole sign-off run passes routing, LVS,
equivalence, RTL, gate simulation and power. The scan shift simulation of the routed
tile passes on all nine chains (39,958 flops).

RTL freeze is declared at commit 309638f, the last commit that changed rtl/. Coverage
runs in CI (`make ci-function`). From here an RTL change needs a reason from a report,
a review or a failing test.

Open, in the order we expect to close them:

- The tile on the current partition. The routed tile comes from a placement made on
  the first pass's partition views, whose insertion delay was 45 ps longer at SS
  (349 against 304 ps) and 41 ps longer at FF, so its partition feed clocks the
  partitions' registers about 45 ps early for the current views. That is the hold miss
  from partition outputs into top registers (-46.9 ps, 287 endpoints at SS) and most
  of the flat hold miss. `make tile-route` rebuilds the tile on the current views,
  which the clock-tree stage balances to (flow/clock_tile.tcl). It was not run this
  time: the tile's detailed routing alone took 2 h 8 min on 6 threads.
- Tile setup on ntf_ready (-59.2 ps, 16 endpoints): the stream's 515 ps input budget
  leaves too little for the FIFO's count and clock-gate enable logic.
- Tile signal slew: 45 pins over the 320 ps limit at SS, worst 421 ps, and clock slew
  of 111.8 ps at the two clock pins of u_ring_core.u_request_sync.sync_stage1, which
  sits at the end of a long leaf net.
- Static IR drop at the tile (10.9% on VDD, 15.7% on VSS against 1.5%). The worst
  points are the partitions' supply terminals, and the top's own cells see up to 6.8%.
  The top's grid has not been analysed yet.
- Scan inputs in functional timing. The gate-grouped chains start where the cut
  between chains falls, away from the partitions' scan_in pins, and flat timing reads
  -44.7 ps from scan_in[0] and scan_in[7] into u_part0, because the kit's scan flops
  time SI at scan_en = 0 too. Each chain should start near its scan_in pin.
- Static IR drop in the partition (1.82%): the SRAMs take their supply through the
  0.12 um M5 straps only. A macro grid with wider straps means a rebuild from the power
  grid.
- Clock trunks held to M5 and M6 (M6 and M7 at the top) by the flow itself. The global
  router takes the clock layers for the trunks, and the detailed router moves part of
  them down.
- `make signoff` has not been run from a clean checkout, so its time is not known, and
  `make views` has not been run on the current databases.

The design is not signed off.

Running it
----------

The test command is `make ci`, which `.ci/run` calls. It checks that the test
vectors match their generator, runs the four-state reset simulation, runs the
sign-off command's lock, design, bench, coverage and mutant checks at both levels,
takes the partition through global placement with the flow's own checks, and runs
the sign-off command's early checks at both levels. It ends with a line
`N passed, N failed`. On a clean clone of commit ddd4ea0 it passed in 1,335 s (22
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
