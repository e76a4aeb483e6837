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

The partition is signed off: the whole sign-off run of its third pass ends
``SIGNOFF PASS partition``. The tile is routed on that partition's final views and its
whole sign-off run has been made, but it is not signed off: the run ends ``SIGNOFF FAIL``
on crossings (since mended) and DRC, with slew, clock slew and IR drop open (see
Status).

Targets and results
-------------------

Partition figures are from the partition that `make partition-route
partition-abstract` built from an empty build folder at commit 1fcffc9, and from the
whole `signoff run --record signoff/partition.toml` on it at commit 30b2530
(runs/routing.rst, third pass; figures in runs/signoff.csv). Later commits change
flow/cts.tcl and flow/groute.tcl for the tile only, and flow/droute.tcl for both
levels, so the partition's stage stamps from the clock tree on no longer match; the
partition has not been built again with them. Tile figures are
from the tile that `make tile-route` built at commit b8f6d75 on the third pass's final
views, with the partition's stages held, and from the whole `signoff run --record
signoff/tile.toml` on it (runs/routing.rst, tile third routed pass; figures in
runs/signoff.csv). Slack is sign-off's, with extracted parasitics.

| Target | Specification | Measured | State |
|---|---|---|---|
| clk_core at SS, 0.63 V, 100 C | 943 ps | partition: setup +21.3 ps, hold +4.6 ps over both modes and three corners; tile: setup +14.8 ps at SS, hold +0.66 ps at FF over both modes and three corners; flat across the hierarchy (scripts/flat_timing.tcl): setup +14.8 ps and hold +7.3 ps at SS, setup +148.3 ps and hold +0.7 ps at FF | met |
| descriptor latency | exactly 10 cycles | 10 to 10 (bench) | met |
| throughput | 4 descriptors per cycle per tile | 4.000 (bench) | met |
| notification stream | at most one frame per 3 cycles | 0.333 frames per cycle sustained (bench) | met |
| queues per partition | 8 to 24 | 8, chosen from the cell count (runs/num_queues.rst) | met |
| cells per partition | about 24,000 | 33,237 synthesized, 36,784 routed | over the estimate, see runs/num_queues.rst |
| cells at the top | about 12,000 | 25,335 routed, 7,684 of them hold buffers (sign-off's placed cells; hold buffers from the stage logs) | over the estimate |
| cells in the tile | about 108,000 | 172,471 routed (scripts/check_implementation.py) | over the estimate |
| SRAM macros | 22 | 22 (5 per partition, 2 at the top) | met |
| partition utilization at the floorplan | 53% | 52.6% at the floorplan, 56.9% routed | met at the floorplan |
| die area | | partition 203.904 x 77.760 um (15,856 um2), tile 247.104 x 347.760 um (85,933 um2) | |
| tile outline | 1.4:1, channels at most 12 um | 1.407, 8.64 um channels | met |
| SLVT share | at most 25% | routed partition 5.7%, routed top 4.9%, whole tile 5.6% | met |
| clock skew and insertion delay | balanced trees; port registers within 5% or 30 ps of the mean | partition: mean arrival 294 ps, skew 70.7 ps, port skew 27.6 ps, clock slew 48.0 ps at SS (sign-off); tile: mean arrival 547 ps at SS, skew 56.3 ps, port skew 22.7 ps; clock slew 78.4 ps at 1 of 5,402 pins at TT (u_band0.cfg_write), the other 14 of sign-off's 16 clock items pass | partition met; tile open |
| manufacturability rules | zero violations on the routed database | padding and M7 tracks clean at both levels; clock trunks partly off their layers (partition 78 of 185 nets, 626.67 um, routed before the flow lifted the trunks' guides; tile 49 of 120 nets, 191.94 um) | open: missed |
| static IR drop | 1.0% partition, 1.5% top | partition 0.999% VDD, 0.877% VSS; tile (sign-off) 3.03% VDD, 5.02% VSS at the partitions' supply terminals and 1.56% VDD, 1.32% VSS at the top's own cells; with the partitions' current spread over their strap crossings (scripts/tile_ir.tcl) 1.603% VDD, 1.341% VSS at the top's cells | partition met; tile open: missed at the top's cells by the partitions' east edge |
| coverage | 90% of lines and branches | partition 99.1% / 98.6%, tile 99.5% / 98.9% | met |
| mutants | 85% of 30, 70% of 20 in control | partition 29/30 and 19/20, tile 27/30 and 20/20 | met |
| sign-off | SIGNOFF PASS at every level | partition SIGNOFF PASS; tile SIGNOFF FAIL: crossings (mended since, `--only crossings` passes) and DRC (three rules) fail; slew, clock slew and IR are open | not signed off at the tile |

Status
------

Closed: the specification and interface (doc/), the Python reference model, the RTL
of both levels at full size with NUM_QUEUES = 8, the vector testbench with ten runs,
constraints by mode, and the team's flow from RTL to GDS with a stage database each
(synthesis, floorplan, scan, placement, clock tree, global and detailed routing, an
ECO stage, fill and extraction, GDS, the partition's abstract with one timing view per
corner, and `make views` and `make signoff`). The partition is built from committed
files through GDS and its abstract by `make partition-route partition-abstract`, and
its whole sign-off run passes every check, static IR drop included (0.999% on VDD
after the sketch rows got M5 straps of their own). Its scan shift simulation passes on
all eight chains. The tile is built by `make tile-route` on the partition's final views
and routed to GDS with no router violation; its whole sign-off run passes slack in
both modes at all three corners, and 23 checks in all. Its implementation targets, scan
port proof, flat timing across both levels and scan shift simulation (9 chains, 39,958
flops) pass (see runs/own_scripts.rst).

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

- Tile DRC (sign-off's deck on 175 of the die's 875 windows). M9.W.5: the 12 M9 supply
  straps are 8 um wide against a limit of 2 um, so the grid needs narrower straps and
  its drop must be judged again. V7.M7.EN.1: two markers near the north edge, where a
  minimum-width M7 supply bundle ends at its last via. M4.W.3: 1,152 markers inside the
  partitions, on the sketch macros, where the vias of the sketch rows' M5 straps land
  on the macros' 0.096 um M4 supply pins. Those vias are the partition's: at the tile
  its GDS is read as drawn, with the kit's macros as empty cells, so each via's M4
  shape stands alone. In the partition's own runs sign-off takes the macros as black
  boxes, and its deck passed there on three draws of windows (the whole run, seeds 2
  and 3); whether those windows covered the macros' supply pins is not established.
- Tile signal slew: 13 pins over the 320 ps limit at SS, worst 394 ps, and clock slew of
  78.4 ps at TT at one register (u_band0.cfg_write), which hangs 104 um from its leaf
  buffer. The trial repair ECO (flow/eco_repair.tcl, beside the chain) mended them on
  extracted parasitics with 62 new or resized cells, but its detailed route of the
  changes stalled at 393 violations, so the repair has to move before detailed routing.
  Two such changes were tried on the third pass's placement and are not in the flow:
  moving registers hung over 40 um from their leaf buffer to the nearest leaf of the
  same tree in the clock-tree stage (7 registers, u_band0.cfg_write from 106.1 to 2.0 um,
  the stage's slack unchanged), and a 25% slew margin in the global-route stage's
  repair. The global route after them read -209.8 ps setup at its first estimate,
  against -69.8 ps in the flow's route, and was stopped before its repair ended.
- Static IR drop at the tile: 1.56% on VDD at the top's own cells beside u_part3's east
  edge in sign-off (1.603% in scripts/tile_ir.tcl), against 1.5%. Sign-off's worst
  points, 3.03% and 5.02%, are the partitions' terminals, where its solver joins each
  partition's whole current to the middle of each of its 201.7 um M6 supply straps.
- Clock trunks held to M5 and M6 (M6 and M7 at the top). The routed stage now lifts the
  trunks' global-route guides onto those layers (flow/trunk_guides.tcl), which cut the
  tile's trunk wire off M6 and M7 from 1,939.91 um to 191.94 um; the rest, in 49 of 120
  nets, is still off. The partition has not been routed with it.
- The partition rebuilt with the current flow: its stage stamps from the clock tree on
  no longer match the scripts, which have changed since commit 1fcffc9.
- `make signoff` has not been run from a clean checkout, so its time is not known. The
  partition's stages took 2 h 48 min from an empty build folder on 8 threads, 2 h 14 min
  of it in detailed routing, and the tile's about 2 h 50 min, 1 h 53 min of it in
  detailed routing. `make views` has not been run on these databases.

Running it
----------

The test command is `make ci`, which `.ci/run` calls. It checks that the test
vectors match their generator, runs the four-state reset simulation, runs the
sign-off command's lock, design, bench, coverage and mutant checks at both levels,
takes the partition through global placement with the flow's own checks, and runs
the sign-off command's early checks at both levels. It ends with a line
`N passed, N failed`. On a clean clone of commit 7fe72d4 it passed in 1,138 s (19
minutes, 5 steps) while other runs shared the machine, most of it in the early check of the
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
