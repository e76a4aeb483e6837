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

Release 1.1 moves ``clk_core`` to the middle of the tile's east edge and drives the
four partitions from one buffered trunk along the strip (see Release 1.1). The partition
is signed off, byte for byte release 1.0's: its whole run ends SIGNOFF PASS partition: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record. The tile
is not, on its static drop, a 'tool:' row on signoff/pending. Its run ends SIGNOFF OPEN tile (not signed off): 27 passed; open: ir; not applicable: lock, frozen, antenna, rebuilt, faults, record.

Targets and results
-------------------

Figures are from the release 1.1 build of commit d12a9bf (runs/release.rst, release
1.1): `make signoff` in a clean clone, whose empty build folder got its partition stages
from `make partition-route partition-abstract` in the same clone, and both levels ran 12
threads a stage. The partition came out byte for byte release 1.0's (final.odb and the
three timing views). Slack is sign-off's, with extracted parasitics. The release 1.0
figures are in the Release 1.0 section and runs/routing.rst, ninth pass.

| Target | Specification | Measured | State |
|---|---|---|---|
| clk_core at SS, 0.63 V, 100 C | 943 ps | partition: setup +4.74 ps, hold +0.18 ps (FF); tile: setup +3.82 ps, hold +4.91 ps (FF), +13.67 ps at TT, +26.74 ps at SS, both modes; flat across the hierarchy (scripts/flat_timing.tcl, port budgets from the top's registers): setup +3.8 ps and hold +19.6 ps at SS, setup +189.4 ps and hold +3.9 ps at FF | met at both levels and flat |
| descriptor latency | exactly 10 cycles | 10 to 10 (bench) | met |
| throughput | 4 descriptors per cycle per tile | 4.000 (bench) | met |
| notification stream | at most one frame per 3 cycles | 0.333 frames per cycle sustained with requests without headers waiting in all four partitions (bench); a header in every request gives about 0.32 (specification, Notification builder) | met |
| queues per partition | 8 to 24 | 8, chosen from the cell count (runs/num_queues.rst) | met |
| cells per partition | about 24,000 | 33,237 synthesized, 36,219 placed | over the estimate, see runs/num_queues.rst |
| cells at the top | about 12,000 | 18,850 routed (scripts/check_implementation.py) | over the estimate: synthesis alone gives the top 13,400 cells, 5,402 of them scan flops, three quarters of those in the 12-beat frame FIFO (3,084 bits) and the four 256-bit frame chain stages (1,024); the routed top adds 2,138 port buffers, 1,275 clock tree cells, 701 repair buffers, 1,326 hold buffers (4 of them from the hold ECO) and 31 tie cells (scripts/hold_cells.py, runs/clock.rst) |
| cells in the tile | about 108,000 | 163,726 routed (scripts/check_implementation.py) | over the estimate |
| SRAM macros | 22 | 22 (5 per partition, 2 at the top) | met |
| partition utilization at the floorplan | 53% | 52.6% at the floorplan | met at the floorplan |
| die area | partition at most 15,856 um2, tile at most 85,933 um2 | partition 203.904 x 77.760 um (15,856 um2), tile 247.104 x 347.760 um (85,933 um2), fixed in the floorplan | met |
| tile outline | 1.4:1, channels at most 12 um | 1.407, 8.64 um channels | met |
| clock skew and insertion delay | balanced trees; port registers within 5% or 30 ps of the mean; clock slew at most 60 ps | partition: port skew 29.1 ps at SS (limit 47.15 ps), clock slew 34.7 ps at TT; tile: port skew 34.8 ps at SS on clk_core, clock slew 59.4 ps (cfg_wdata[15]) at TT | met |
| manufacturability rules | zero violations on the routed database | padding and M7 tracks clean at both levels; clock trunks partly off their layers (partition 60 of 318 nets, 40.20 um, worst 2.92 um, as in release 1.0; tile 29 of 156 nets, 21.70 um, worst 4.11 um) | missed after four attempts |
| static IR drop | 1.0% partition, 1.5% top, 2.5% end to end | partition 0.945% VDD, 0.873% VSS (sign-off); tile in sign-off 2.388% VDD and 3.4457% VSS at the partitions' supply terminals; own check with the partitions' current over their strap crossings 1.127% VDD and 1.288% VSS at the top's cells (1.028% and 1.190% in release 1.0, worst now at the feed buffer beside u_part3's pin), 0.379% and 1.023% at the crossings | partition met; tile met by the own check, open in sign-off (tool: row) |
| coverage | 90% of lines and branches | partition 99.1% / 98.6%, tile 99.5% / 98.9% | met |
| mutants | 85% of 30, 70% of 20 in control | partition 96.7% and 95%, tile 90% (27 of 30) and 100% (20 of 20) (runs/function.rst) | met |
| sign-off | SIGNOFF PASS at every level | partition PASS; tile OPEN (ir, a tool: row) | partition signed off, tile not |

Status
------

Closed: the specification and interface (doc/), the Python reference model, the RTL
of both levels at full size with NUM_QUEUES = 8, the vector testbench with eleven runs,
constraints by mode, and the team's flow from RTL to GDS with a stage database each
(synthesis, floorplan, scan, placement, clock tree, global and detailed routing, three
ECO stages and a clean-up route on the routed database, fill and extraction, GDS, the
partition's abstract with one timing view per corner), the hand-off set (`make
handoff`, notes in doc/handoff.rst) and `make signoff`. The outlines are fixed at the
frozen figures, and the build repeats: the release build's partition, built from an
empty folder, and the eighth pass's give byte-identical final databases and views, and
its tile, built from synthesis, matches a second build of the same files stage for
stage through the final database (runs/repeatability.rst), and on a second machine
both levels built from an empty folder give the same files again. The partition
is signed off. Its clock tree keeps every leaf driver within about 30 um of its
registers (flow/clock_leaves.tcl), which took the worst flop clock slew from 69.0 ps to
34.7 ps. In the release build the tile's sign-off run passes everything but its drop:
setup and hold in both modes at all three corners, routing with no open net, LVS,
parasitics, clocks, DRC, equivalence, gate-level simulation, mutants and its levels
check. The hold ECO mends what sign-off's own per-corner views read
(flow/hold_view.tcl), chooses its buffer pins again each round by the views' own setup
slack, and derates the partition view's hold checks by 8.5% for the internal on-chip
variation that the view lacks, the figure that `make tile-hold-gap` measured on the
release 1.1 tree, so that flat timing passes too; no stage ends with a net
left without wire (flow/route_check.tcl). The own checks pass the scan shift of both
levels (8 chains of 8,639 flops, 9 of 39,958), the scan port proof, the implementation
targets, the tile's own drop check, flat timing across the hierarchy with the tile's
port budgets from the top's own registers, the four-state reset simulation and the
plain hand-off SDC check; the rules report fails (see Open). In the release 1.1 clone
`make signoff` took 5,320 s and ended ``11 passed, 1 failed`` (own-rules).

RTL freeze is declared at commit 309638f. The RTL itself last changed at commit
ccae0e7, and no later commit touches rtl/. Coverage runs in CI (`make ci-function`).

The sketch case now also drives the row collisions in partition 0 and sweeps every word
of every row of all four partitions for a valid bit that another write disturbs
(runs/function.rst, valid bits and partition 0's row collisions). A hand-made fault of
that kind is caught in all 2,048 places, against 54 with the earlier vectors, and the
mutant figures are unchanged, survivors included.

The tile has one timing exception inside a clock beyond those of the partition: in
functional mode the scan inputs' setup is not checked, since the plan budgets scan
ports in shift mode only and scan_en = 0 keeps SI out of every flop there (hold stays
checked in both modes). scripts/check_scan_ports.py proves that reach on the netlists
(runs/own_scripts.rst).

Open (signoff/pending, runs/clock.rst):

- The tile's static drop in sign-off (a 'tool:' row, tried again on every rebuilt tile,
  the last time on release 1.1 with signoff 1.6d): 2.388% VDD and 3.4457% VSS at the partitions' supply
  terminals, against 2.388% and 3.4457% in release 1.0. Sign-off joins each
  partition's current at the middle of each of its M6 straps; scripts/tile_ir.tcl with
  TILE_IR_PARTITION_CURRENT=centres reproduces that figure, and with the current over
  the strap crossings it passes (runs/own_scripts.rst). Trial grids with extra M7
  bundles and M8 straps over the straps' middles (scripts/tile_ir_grid.tcl) read at best
  1.497% on VDD and 1.811% on VSS in that model within the kit's rules, so the grid is
  left as built (runs/own_scripts.rst, the tile's grid at the partitions' strap
  middles).
- Clock trunks off their layers at both levels, after four different attempts (lifted
  guides, widened guides, a second route of the trunks alone, and trunk cells moved clear
  of the straps with the trunks routed before the signal nets). The fourth showed the
  cause: routed alone on an empty die, the trunks already take M4 for short sideways
  steps, which the router prices below the same step on M6, and with the routing layers
  limited to the trunk layers it finds no path to 121 nets' pins (runs/clock.rst, clock
  trunks, fourth attempt). It is not in the flow.
- Three figures got worse in release 1.1 and stay within their limits: the tile's worst
  register clock slew at TT, 59.4 ps at cfg_wdata[15] (limit 60 ps, 50.7 ps in release
  1.0), its port skew on clk_core at SS, 34.8 ps (limit 47.15 ps, 27.1 ps), and the own
  drop check at the top's cells, 1.127% VDD and 1.288% VSS (limit 1.5%, 1.028% and
  1.190%), worst at the feed buffer beside u_part3's pin (runs/clock.rst, release 1.1).

Release 1.1
-----------

Release 1.1 is the build of commit d12a9bf described above; doc/release_notes.rst lists
what changed. It changes the clock distribution and nothing in the RTL's function.
``clk_core`` enters at the middle of the tile's east edge, level with the channel
between u_part1 and u_part2, and a BUFx12f trunk with repeaters at most 40 um apart
feeds the four partition pins, about 166 um from the port each, its north and south
halves buffered on their own. The top's registers and macros hang on one tap at the
root, in an SLVT tree padded to the partition's latest west port register at SS and FF
(flow/clock_tile.tcl, from the table that the partition's abstract writes). The hold
ECO derates the partition view's hold checks by 8.5%, as measured. The partition is
release 1.0's. The release 1.0 figures come from the routed databases of a rebuild of
commit e1afb4c that matched the release build byte for byte (runs/clock_release_1_0.rst).

| Goal | Release 1.0 | Release 1.1 | State |
|---|---|---|---|
| mean clk_core insertion at the top's registers at SS (sign-off's clock_arrival_clk_core) | 606.9 ps | 457.6 ps (348.1 TT, 287.9 FF) | met (at most 480 ps) |
| the same at the top's 279 port registers, midpoint of early and late | 605.3 ps | 453.9 ps | met |
| clk_core at the partition pins, late, SS | 343.9 ps | 200.9 ps | |
| cells that the tile's hold ECO puts in or resizes | 2,626 (1,416 endpoints under 4 ps) | 4 (4 endpoints) | met (at most 1,500) |
| west inputs under the ECO's 4 ps margin on its derated view | 63 | 0 after its first round | met |
| hold ECO's derate on the partition view, and inputs where the derated view reads above flat | 7%, 11 inputs up to 1.54 ps | 8.5%, 0 inputs (1.084 needed) | met |
| top's routed cells | 21,427 | 18,850 | met (below 21,427) |
| tile power at the workload (sign-off power_mw) | 225.19 mW | 225.18 mW | met by 0.007 mW: the hold buffers saved, the SLVT tree costs leakage and clock power |
| clock power (sign-off clock_power_mw), top / partition | 1.770 / 3.677 mW | 2.048 mW / 3.677 mW | |
| rules report | partition 60 of 318 trunk nets (40.20 um), tile 34 of 160 (26.44 um) | partition 60 of 318 (40.20 um), tile 29 of 156 nets, 21.70 um, worst 4.11 um | missed after four attempts (signoff/pending) |
| partition sign-off | SIGNOFF PASS | SIGNOFF PASS | not worse |
| tile sign-off | OPEN on ir (2.388% VDD, 3.4457% VSS) | SIGNOFF OPEN tile (not signed off): 27 passed; open: ir; not applicable: lock, frozen, antenna, rebuilt, faults, record | open on ir alone, with the same figures |
| flat timing, SS setup / FF hold | +3.1 / +3.3 ps | +3.8 / +3.9 ps | not worse |
| worst register clock slew, TT | 50.7 ps | 59.4 ps (cfg_wdata[15]) | within 60 ps, higher than before |
| scan shift, scan ports, own drop check, die areas, plain hand-off SDC check | pass | pass; own drop check 1.127% / 1.288% (worse than 1.028% / 1.190%, under 1.5%) | |
| clock-tree stage repeats (DEF SHA-256 of two runs) | | partition 8c4a85d8, tile bcd3870c | met |
| coverage and mutants | tile 99.5% / 98.9%, 27 of 30 and 20 of 20 | the same | |

Its verdicts, word for word from the runs (runs/release.rst, release 1.1):

- `make signoff`: ``11 passed, 1 failed`` (own-rules) in 5,320 s.
- the partition's whole run: ``SIGNOFF PASS partition: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record``
- the tile's whole run: ``SIGNOFF OPEN tile (not signed off): 27 passed; open: ir; not applicable: lock, frozen, antenna, rebuilt, faults, record``
- `signoff run --release` on the partition: ``SIGNOFF PASS partition: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults``
- `signoff run --release` on the tile: ``SIGNOFF FAIL tile (not signed off): 28 passed; failed: ir; not applicable: lock, frozen, antenna, rebuilt, faults``

Release 1.0
-----------

Release 1.0 is the release build of commit 479f50f described above (the partition built
at commit 29e4545, whose partition inputs are the same); doc/release_notes.rst lists
what it holds. Its verdicts, word for word from the runs (runs/release.rst):

- `make signoff`: ``11 passed, 1 failed`` in 4,884 s, the failed step being own-rules.
- the partition's whole run: ``SIGNOFF PASS partition: 27 passed; not applicable: lock,
  frozen, antenna, rebuilt, levels, faults, record``
- the tile's whole run: ``SIGNOFF OPEN tile (not signed off): 27 passed; open: ir; not
  applicable: lock, frozen, antenna, rebuilt, faults, record``
- `signoff run --release` on the partition: ``SIGNOFF PASS partition: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults``
- `signoff run --release` on the tile: ``SIGNOFF FAIL tile (not signed off): 28 passed; failed: ir; not applicable: lock, frozen, antenna, rebuilt, faults``

CI (`.ci/run` with an empty HOME) passed on a clean clone of commit 479f50f in 692 s.

The partition is signed off, under the release bars too. The tile is not: its ir row
is open, so its release verdict is not PASS.

Running it
----------

The test command is `make ci`, which `.ci/run` calls. It checks that the test
vectors match their generator, runs the four-state reset simulation, runs the
sign-off command's lock, design, bench, coverage and mutant checks at both levels,
takes the partition through global placement with the flow's own checks, and runs
the sign-off command's early checks at both levels. It ends with a line
`N passed, N failed`. On a clean clone of commit e7216b0, with an empty HOME, it passed
in 569 s (5 steps) on a 15-core machine, 215 s of it in the early checks, whose tile
check needs the partition's placed abstract and the tile's synthesis. The early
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
| `make tile-hold-gap` | fast-corner hold at every partition input on the partition view, plain and with the hold ECO's derate, against flat timing (after `make own-flat` and the tile's sign-off run) |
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
