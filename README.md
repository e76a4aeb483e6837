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

Release 1.2 mends the hold-off time of a grant that waited for frame FIFO room and
analyses the partition's static drop on the tile's built grid (see Release 1.2). The
partition is signed off, byte for byte the layout of releases 1.0 and 1.1: its whole run
ends SIGNOFF PASS partition: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record. The tile is not, on its static drop, a 'tool:' row on
signoff/pending. Its run ends SIGNOFF OPEN tile (not signed off): 28 passed; open: ir; not applicable: frozen, antenna, rebuilt, faults, record.

Targets and results
-------------------

Figures are from the release 1.2 build of commit 13d5ee2 (runs/release.rst, release
1.2): the partition from an empty build folder, the tile from synthesis, then `make
signoff`, 12 threads a stage. The partition came out byte for byte the earlier releases'
(final.odb). Slack is sign-off's, with extracted parasitics. Earlier releases' figures
are in runs/release.rst and runs/clock.rst.

| Target | Specification | Measured | State |
|---|---|---|---|
| clk_core at SS, 0.63 V, 100 C | 943 ps | partition: setup +4.74 ps, hold +0.18 ps (FF); tile: setup +0.41 ps (ntf_ready to the frame FIFO's count), hold +4.06 ps (FF), +12.67 ps at TT, +27.13 ps at SS, both modes; flat across the hierarchy (scripts/flat_timing.tcl, port budgets from the top's registers): setup +0.4 ps and hold +19.6 ps at SS, setup +160.3 ps and hold +3.9 ps at FF | met at both levels and flat |
| descriptor latency | exactly 10 cycles | 10 to 10 (bench) | met |
| throughput | 4 descriptors per cycle per tile | 4.000 (bench) | met |
| hold-off | a source's next frame at least HOLDOFF_INTERVAL cycles after its last grant, however long that grant waited | holdoff and holdoff_wait cases pass (bench); holdoff_wait fails on the RTL before commit cff43f8 | met |
| notification stream | at most one frame per 3 cycles | 0.333 frames per cycle sustained with requests without headers waiting in all four partitions (bench); a header in every request gives about 0.32 (specification, Notification builder) | met |
| queues per partition | 8 to 24 | 8, chosen from the cell count (runs/num_queues.rst) | met |
| cells per partition | about 24,000 | 33,237 synthesized, 36,219 placed | over the estimate, see runs/num_queues.rst |
| cells at the top | about 12,000 | 18,567 routed (scripts/check_implementation.py) | over the estimate: synthesis alone gives the top 13,483 cells, 5,402 of them scan flops (the tile's 39,958 less four partitions' 8,639), three quarters of those in the 12-beat frame FIFO (3,084 bits) and the four 256-bit frame chain stages (1,024); the routed top adds 2,138 port buffers, 1,282 clock tree cells, 690 repair buffers, 943 hold buffers (195 of them from the hold ECO) and 31 tie cells (scripts/hold_cells.py) |
| cells in the tile | about 108,000 | 163,443 routed (scripts/check_implementation.py) | over the estimate |
| SRAM macros | 22 | 22 (5 per partition, 2 at the top) | met |
| partition utilization at the floorplan | 53% | 52.6% at the floorplan | met at the floorplan |
| die area | partition at most 15,856 um2, tile at most 85,933 um2 | partition 203.904 x 77.760 um (15,856 um2), tile 247.104 x 347.760 um (85,933 um2), fixed in the floorplan | met |
| tile outline | 1.4:1, channels at most 12 um | 1.407, 8.64 um channels | met |
| clock skew and insertion delay | balanced trees; port registers within 5% or 30 ps of the mean; clock slew at most 60 ps | partition: port skew 29.1 ps at SS (limit 47.15 ps), clock slew 34.7 ps at TT; tile: port skew 45.3 ps at SS on clk_core (limit 47.15 ps), clock slew 34.6 ps at TT, mean insertion at its registers 445.6 ps at SS | met |
| manufacturability rules | zero violations on the routed database | padding and M7 tracks clean at both levels; clock trunks partly off their layers (partition 60 of 318 nets, 40.20 um, worst 2.92 um, as in release 1.0; tile 25 of 159 nets, 20.86 um, worst 3.50 um) | missed after four attempts |
| static IR drop | 1.0% partition, 1.5% top, 2.5% end to end | partition 0.862% VDD, 0.857% VSS (sign-off, fed at the tile's M7 bundles); tile in sign-off 2.388% VDD and 3.4457% VSS at the partitions' supply terminals; own check with the partitions' current over their strap crossings 0.936% VDD and 1.040% VSS at the top's cells, 0.377% and 1.023% at the crossings, at most 1.24% and 1.88% end to end with the partition's own figure added to the worst crossing | partition met; tile met by the own check, open in sign-off (tool: row) |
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
plain hand-off SDC check; the rules report fails (see Open). In the release 1.2 build
`make signoff` took 2,420 s on the built stages and ended ``11 passed, 1 failed``
(own-rules).

RTL freeze is declared at commit 309638f. The RTL changed once after it, at commit
cff43f8: a grant that waited for frame FIFO room now stores the time of its grant
decision in the hold-off table, where it stored its lookup time (runs/release.rst,
release 1.2). Coverage runs in CI (`make ci-function`).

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
  the last time on release 1.2 with signoff 1.6d): 2.388% VDD and 3.4457% VSS at the
  partitions' supply terminals, the same figures as in releases 1.0 and 1.1. Sign-off joins each
  partition's current at the middle of each of its M6 straps; scripts/tile_ir.tcl with
  TILE_IR_PARTITION_CURRENT=centres reproduces that figure, and with the current over
  the strap crossings it passes (runs/own_scripts.rst). Trial grids with extra M7
  bundles and M8 straps over the straps' middles (scripts/tile_ir_grid.tcl, outside the
  flow and CI, run at commit b5811bd on the routed tile of commit 1afc754) read at best
  1.497% on VDD and 1.811% on VSS in that model within the kit's rules, so the grid is
  left as built (runs/own_scripts.rst, the tile's grid at the partitions' strap
  middles).
- Clock trunks off their layers at both levels, after four different attempts (lifted
  guides, widened guides, a second route of the trunks alone, and trunk cells moved clear
  of the straps with the trunks routed before the signal nets). The fourth showed the
  cause: routed alone on an empty die, the trunks already take M4 for short sideways
  steps, which the router prices below the same step on M6, and with the routing layers
  limited to the trunk layers it finds no path to 121 nets' pins (runs/clock.rst, clock
  trunks, fourth attempt). It is not in the flow, and runs at commit e39efd0.
- The tile's port skew on clk_core at SS rose to 45.3 ps in release 1.2 (limit 47.15 ps,
  34.8 ps in release 1.1), and its setup margin at SS is +0.41 ps, on the ntf_ready
  input to the frame FIFO's count (+3.82 ps in release 1.1). Both are met, with little
  to spare (runs/release.rst, release 1.2).

Release 1.2
-----------

Release 1.2 is the build of commit 13d5ee2 described above; doc/release_notes.rst lists
what changed. The top's notification builder now stores in the hold-off table the time
of a grant's decision, where it stored the time of the lookup, so a grant that waited
for frame FIFO room longer than HOLDOFF_INTERVAL no longer lets a second frame of its
source through at once. The new case holdoff_wait fails on the RTL before the change
and passes after it. The tile was rebuilt from synthesis with the same flow, except that
the ECO clean-up stage now removes the wires of its marker nets before their global
route (the hold ECO of this build left 9 routing markers, which the stage before could
not route again). The partition's layout is unchanged, and its static drop is now
taken with sources where the tile's M7 bundles cross its straps, a bundle of each net
every 5.376 um (scripts/partition_sources.py checks the sources against the built
tile). A clean clone of commit 13d5ee2 built from an empty folder gave the same databases
byte for byte and the same sign-off figures (runs/repeatability.rst, release 1.2).

| Figure | Release 1.1 | Release 1.2 |
|---|---|---|
| partition static drop in sign-off, VDD / VSS | 0.945% / 0.873% (sources for bundles every 10.752 um) | 0.862% / 0.857% |
| tile setup at SS / hold at FF (sign-off) | +3.82 / +4.91 ps | +0.41 / +4.06 ps |
| tile port skew at SS, clock slew at TT | 34.8 ps, 59.4 ps | 45.3 ps, 34.6 ps |
| mean clk_core insertion at the top's registers, SS | 457.6 ps | 445.6 ps |
| cells the hold ECO put in | 4 | 195 (BUFx2, 192 of them on west inputs) |
| top's routed cells | 18,850 | 18,567 |
| tile power (sign-off, workload) | 225.18 mW | 225.19 mW |
| own drop check at the top's cells, VDD / VSS | 1.127% / 1.288% | 0.936% / 1.040% |
| tile clock trunks off their layers | 29 of 156 nets, 21.70 um | 25 of 159 nets, 20.86 um |

Its verdicts, word for word from the runs (runs/release.rst, release 1.2):

- `make signoff`: ``11 passed, 1 failed`` (own-rules) in 2,420 s.
- the partition's whole run: ``SIGNOFF PASS partition: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record``
- the tile's whole run: ``SIGNOFF OPEN tile (not signed off): 28 passed; open: ir; not applicable: frozen, antenna, rebuilt, faults, record``
- `signoff run --release` on the partition: ``SIGNOFF PASS partition: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults``
- `signoff run --release` on the tile: ``SIGNOFF FAIL tile (not signed off): 29 passed; failed: ir; not applicable: frozen, antenna, rebuilt, faults``

Release 1.1
-----------

Release 1.1 is the build of commit d12a9bf (runs/release.rst, release 1.1). It changed
the clock distribution and nothing in the RTL's function. ``clk_core`` enters at the
middle of the tile's east edge, level with the channel between u_part1 and u_part2,
and a BUFx12f trunk with repeaters at most 40 um apart feeds the four partition pins,
its north and south halves buffered on their own. The top's registers and macros hang
on one tap at the root, in an SLVT tree padded to the partition's latest west port
register at SS and FF (flow/clock_tile.tcl, from the table that the partition's
abstract writes). Its goals against release 1.0 are in runs/clock.rst (release 1.1).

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
`N passed, N failed`. On a clean clone of commit 5a5a408, with an empty HOME, it passed
in 414 s (5 steps) on a 15-core machine, 143 s of it in the early checks, whose tile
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
