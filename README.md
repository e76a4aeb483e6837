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

The partition is signed off: the whole sign-off run of its fifth pass ends ``SIGNOFF
PASS partition``. The tile is routed to GDS on that partition's views, and its whole
sign-off run passes every check but one: static IR drop, which stays open on a 'tool:'
row (see Status), so the tile is not signed off: its whole run ends ``SIGNOFF OPEN
tile (not signed off): 28 passed; open: ir``.

Targets and results
-------------------

Figures are from the fifth pass (runs/routing.rst, partition and tile, fifth pass;
sign-off figures in runs/signoff.csv). The partition was built by `make partition-route
partition-abstract` at commit 6984e33 and the tile by `make tile-route` at commit
dbc3c73, from an empty build folder with 12 threads a stage; the commits between them
change only the tile's clock-tree step. Slack is sign-off's, with extracted parasitics,
from `signoff run --record` on each level.

| Target | Specification | Measured | State |
|---|---|---|---|
| clk_core at SS, 0.63 V, 100 C | 943 ps | partition: setup +15.36 ps, hold +5.59 ps over both modes and three corners; tile: setup +6.20 ps, hold +3.01 ps (FF) over both modes and three corners; flat across the hierarchy (scripts/flat_timing.tcl): setup +6.2 ps and hold +5.4 ps at SS, setup +191.7 ps and hold +1.5 ps at FF | met |
| descriptor latency | exactly 10 cycles | 10 to 10 (bench) | met |
| throughput | 4 descriptors per cycle per tile | 4.000 (bench) | met |
| notification stream | at most one frame per 3 cycles | 0.333 frames per cycle sustained (bench) | met |
| queues per partition | 8 to 24 | 8, chosen from the cell count (runs/num_queues.rst) | met |
| cells per partition | about 24,000 | 33,237 synthesized, 36,868 routed | over the estimate, see runs/num_queues.rst |
| cells at the top | about 12,000 | 17,875 routed (scripts/check_implementation.py) | over the estimate |
| cells in the tile | about 108,000 | 165,347 routed (scripts/check_implementation.py) | over the estimate |
| SRAM macros | 22 | 22 (5 per partition, 2 at the top) | met |
| partition utilization at the floorplan | 53% | 52.6% at the floorplan | met at the floorplan |
| die area | | partition 203.904 x 77.760 um (15,856 um2), tile 247.104 x 347.760 um (85,933 um2) | |
| tile outline | 1.4:1, channels at most 12 um | 1.407, 8.64 um channels | met |
| SLVT share | at most 25% | routed partition 5.7%, routed top 6.9%, whole tile 5.8% | met |
| clock skew and insertion delay | balanced trees; port registers within 5% or 30 ps of the mean | partition: port skew 30.1 ps at SS (limit 47.15 ps), clock slew 42.8 ps at TT; tile: port skew 22.5 ps at SS on clk_core, clock slew 45.5 ps at TT (limit 60 ps); every clock item of both sign-off runs passes | met |
| manufacturability rules | zero violations on the routed database | padding and M7 tracks clean at both levels; clock trunks partly off their layers (partition 50 of 185 nets, 37.78 um; tile 30 of 136 nets, 34.62 um; no piece longer than 5.94 um) | open: missed |
| static IR drop | 1.0% partition, 1.5% top | partition 0.996% VDD, 0.875% VSS (sign-off); tile (sign-off) 2.41% VDD and 3.48% VSS at the partitions' supply terminals; with the partitions' current spread over their strap crossings (scripts/tile_ir.tcl) 1.115% VDD and 1.065% VSS at the top's cells | partition met; tile met by the own check, open in sign-off (see Status) |
| coverage | 90% of lines and branches | partition 99.1% / 98.6%, tile 99.5% / 98.9% | met |
| mutants | 85% of 30, 70% of 20 in control | partition 96.7% and 95%, tile 90% (27 of 30) and 100% (20 of 20) | met |
| sign-off | SIGNOFF PASS at every level | partition SIGNOFF PASS; tile: every check passes but ir (open) | not signed off at the tile |

Status
------

Closed: the specification and interface (doc/), the Python reference model, the RTL
of both levels at full size with NUM_QUEUES = 8, the vector testbench with ten runs,
constraints by mode, and the team's flow from RTL to GDS with a stage database each
(synthesis, floorplan, scan, placement, clock tree, global and detailed routing, three
ECO stages on the routed database, fill and extraction, GDS, the partition's abstract
with one timing view per corner, and `make handoff` and `make signoff`). Both levels are
built from committed files through GDS by `make partition-route partition-abstract
tile-route`. The partition's whole sign-off run passes every check, and the tile's
passes every check but static IR drop: timing in both modes at all three corners, the
partition's LEF, clock slew and port skew, DRC, LVS, equivalence, gate-level
simulation and mutants. The own checks pass on both levels but for the clock trunk
layers: flat timing across the hierarchy, the scan shift simulation of both levels
(8 chains of the partition, 9 of the tile), the scan port proof and the implementation
targets (runs/routing.rst, fifth pass).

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

- Static IR drop at the tile in sign-off (a 'tool:' row in signoff/pending). The worst
  points, 2.41% on VDD and 3.48% on VSS, are the partitions' supply terminals, where
  sign-off's solver joins each partition's whole current to the middle of each of its
  201.7 um M6 supply straps and so charges the straps' own resistance, the partition's
  share, to the top. scripts/tile_ir.tcl, which spreads that current over the straps'
  crossings with the top's M7, stands in and passes: 1.115% on VDD and 1.065% on VSS at
  the top's cells (limit 1.5%).
- Clock trunks held to M5 and M6 (M6 and M7 at the top). The routed stage lifts the
  trunks' global-route guides onto those layers and widens them by a gcell
  (flow/trunk_guides.tcl). What is left are pieces of up to 5.94 um within 3 um of the
  buffers' pins, where the stacks from M1 up to the trunk layers jog on the layers
  between (runs/routing.rst, tile, fifth pass).
- `make signoff` from a clean checkout ran on commit dbc3c73 in 8,186 s (2 h 16 min,
  sharing the machine with other runs): both levels to GDS and views, SIGNOFF PASS at
  the partition, and the tile's run failing only on pending rows and recorded figures
  that that commit still held from the fourth pass (both updated since), with ir open;
  the own checks passed but for the clock trunks (runs/routing.rst). It has not been
  run on a later commit.
- The tile's build does not repeat exactly: from the clock-tree stage on (where
  optimize_mirroring mirrored 5,258 cells in one build and 5,257 in another, from the
  same inputs) the clean build's tile read hold +3.16 ps and setup +4.48 ps against
  +3.01 ps and +6.20 ps. Two runs of the tile's clock-tree stage from one placed
  database mirrored 5,257 and 5,258 cells with logs otherwise the same, so the tool's
  optimize_mirroring does not repeat there; the flow still calls it.

Running it
----------

The test command is `make ci`, which `.ci/run` calls. It checks that the test
vectors match their generator, runs the four-state reset simulation, runs the
sign-off command's lock, design, bench, coverage and mutant checks at both levels,
takes the partition through global placement with the flow's own checks, and runs
the sign-off command's early checks at both levels. It ends with a line
`N passed, N failed`. On a clean clone of commit e64ea19, with an empty HOME, it
passed in 624 s (10.4 minutes, 5 steps) on a 15-core machine, most of it in the early
check of the tile, which needs the partition's placed abstract and the tile's
synthesis; the later commits change only the documents. The early
check takes that abstract from the placed partition (ABSTRACT_SOURCE=placed), so CI
never routes.

Other targets:

| Target | What it does |
|---|---|
| `make partition-place` | partition from RTL to detailed placement, a database per stage in build/partition |
| `make partition-route` | partition through the clock tree, routing, the three ECO stages, fill, extraction and GDS |
| `make partition-abstract` | LEF and one Liberty view per corner of the routed partition, each in its own session |
| `make tile-place`, `make tile-route` | tile on the partition's abstract, to detailed placement or to GDS |
| `make handoff` | hand-off set of both levels in build/handoff from the routed databases: the tile GDS with the four partitions merged, the tile's LEF, the partition's LEF and Liberty per corner, netlists, SPEF per corner, plain SDC per level, mode and corner, the rules reports and manifest.tsv (`make views` is an alias) |
| `make own-sdc` | times each plain hand-off SDC with the SPEF in an OpenROAD session of its own and compares the slow-corner setup and fast-corner hold slack with the sign-off run's, within 1 ps |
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
