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

The partition is signed off: its whole sign-off run on the ninth pass's release build
ends ``SIGNOFF PASS partition: 27 passed``. The tile is not, on one item only. Its run
ends ``SIGNOFF OPEN tile (not signed off): 27 passed; open: ir``: setup and hold pass in
both modes at all three corners, and its static drop stays a 'tool:' row (see Status),
which is on signoff/pending.

Targets and results
-------------------

Figures are from the release build (runs/routing.rst, ninth pass): the partition built
by `make partition-route partition-abstract` on a clean clone of commit 29e4545 from an
empty build folder, then `make signoff` in the same clone at commit 479f50f, which
changes no input of a partition stage and built the tile from synthesis. The
partition's final database and timing views are byte for byte those of the eighth
pass. Both levels ran 12 threads a stage. Slack is sign-off's, with extracted
parasitics. The same files were built again from an empty folder on a second machine,
at commit 1afc754, and gave byte-identical databases and views at both levels and the
same sign-off figures (runs/repeatability.rst, release 1.0 rebuilt on a second machine).

| Target | Specification | Measured | State |
|---|---|---|---|
| clk_core at SS, 0.63 V, 100 C | 943 ps | partition: setup +4.74 ps, hold +0.18 ps (FF); tile: setup +3.12 ps, hold +4.32 ps (FF), +11.78 ps at TT, +21.80 ps at SS, both modes; flat across the hierarchy (scripts/flat_timing.tcl, port budgets from the top's registers): setup +3.1 ps and hold +19.6 ps at SS, setup +186.6 ps and hold +3.3 ps at FF | met at both levels and flat |
| descriptor latency | exactly 10 cycles | 10 to 10 (bench) | met |
| throughput | 4 descriptors per cycle per tile | 4.000 (bench) | met |
| notification stream | at most one frame per 3 cycles | 0.333 frames per cycle sustained (bench) | met |
| queues per partition | 8 to 24 | 8, chosen from the cell count (runs/num_queues.rst) | met |
| cells per partition | about 24,000 | 33,237 synthesized, 36,219 placed | over the estimate, see runs/num_queues.rst |
| cells at the top | about 12,000 | 21,427 routed (scripts/check_implementation.py) | over the estimate: the ninth pass's hold ECO put in or resized 2,626 cells, nearly all of them buffers on the west inputs into the partitions, whose hold it mends with a margin for the partition view's missing internal on-chip variation; synthesis alone gives the top 13,400 cells, 5,402 of them scan flops, three quarters of those in the 12-beat frame FIFO (3,084 bits) and the four 256-bit frame chain stages (1,024); the fifth pass's routed top added 2,138 port buffers, 1,279 clock tree cells, 709 repair buffers, 319 hold buffers and 30 tie cells to them |
| cells in the tile | about 108,000 | 166,303 routed (scripts/check_implementation.py) | over the estimate |
| SRAM macros | 22 | 22 (5 per partition, 2 at the top) | met |
| partition utilization at the floorplan | 53% | 52.6% at the floorplan | met at the floorplan |
| die area | partition at most 15,856 um2, tile at most 85,933 um2 | partition 203.904 x 77.760 um (15,856 um2), tile 247.104 x 347.760 um (85,933 um2), fixed in the floorplan | met |
| tile outline | 1.4:1, channels at most 12 um | 1.407, 8.64 um channels | met |
| clock skew and insertion delay | balanced trees; port registers within 5% or 30 ps of the mean; clock slew at most 60 ps | partition: port skew 29.1 ps at SS (limit 47.15 ps), clock slew 34.7 ps at TT; tile: port skew 27.1 ps at SS on clk_core, clock slew 50.7 ps at TT | met |
| manufacturability rules | zero violations on the routed database | padding and M7 tracks clean at both levels; clock trunks partly off their layers (partition 60 of 318 nets, 40.20 um, worst 2.92 um; tile 34 of 160 nets, 26.44 um, worst 3.62 um; the same in the eighth and ninth passes) | missed after three attempts |
| static IR drop | 1.0% partition, 1.5% top, 2.5% end to end | partition 0.945% VDD, 0.873% VSS (sign-off); tile in sign-off 2.388% VDD and 3.4457% VSS at the partitions' supply terminals; own check with the partitions' current over their strap crossings 1.028% VDD and 1.190% VSS at the top's cells, 0.377% and 1.028% at the crossings; end to end, with the partition's own figures, 1.32% VDD and 1.90% VSS | partition met; tile met by the own check, open in sign-off (tool: row) |
| coverage | 90% of lines and branches | partition 99.1% / 98.6%, tile 99.5% / 98.9% | met |
| mutants | 85% of 30, 70% of 20 in control | partition 96.7% and 95%, tile 90% (27 of 30) and 100% (20 of 20); the same with the new sketch vectors (runs/function.rst) | met |
| sign-off | SIGNOFF PASS at every level | partition PASS; tile OPEN (ir, a tool: row) | partition signed off, tile not |

Status
------

Closed: the specification and interface (doc/), the Python reference model, the RTL
of both levels at full size with NUM_QUEUES = 8, the vector testbench with ten runs,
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
slack, and derates the partition view's hold checks by 7% for the internal on-chip
variation that the view lacks, so that flat timing passes too; no stage ends with a net
left without wire (flow/route_check.tcl). The own checks pass the scan shift of both
levels (8 chains of 8,639 flops, 9 of 39,958), the scan port proof, the implementation
targets, the tile's own drop check, flat timing across the hierarchy with the tile's
port budgets from the top's own registers, the four-state reset simulation and the
plain hand-off SDC check; the rules report fails (see Open). `make signoff` took
4,884 s in the clone and ended ``11 passed, 1 failed`` (own-rules).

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

Open (signoff/pending, runs/routing.rst, ninth pass):

- The tile's static drop in sign-off (a 'tool:' row, tried again on every rebuilt tile,
  the last time with signoff 1.6d): 2.388% VDD and 3.4457% VSS at the partitions'
  supply terminals. Sign-off joins each partition's current at the middle of each of
  its M6 straps; scripts/tile_ir.tcl with TILE_IR_PARTITION_CURRENT=centres reproduces
  that figure, and with the current over the strap crossings it passes
  (runs/own_scripts.rst). Trial grids with extra M7 bundles and M8 straps over the
  straps' middles (scripts/tile_ir_grid.tcl) read at best 1.497% on VDD and 1.811% on
  VSS in that model within the kit's rules, so the grid is left as built
  (runs/own_scripts.rst, the tile's grid at the partitions' strap middles).
- Clock trunks off their layers at both levels, after three different attempts (lifted
  guides, widened guides, a second route of the trunks alone), with the cause read
  (runs/routing.rst, clock trunks, third attempt).
- 63 west inputs of the tile keep under 4 ps of hold on the hold ECO's derated view
  (worst -0.5 ps there), where no pin on their path has 20 ps of setup slack. Sign-off
  and flat timing pass on them (+4.32 ps and +3.3 ps at FF, the worst endpoints of
  each), but the margin that the derate stands for is not there in full.
- The derate of 7% on the partition view's hold checks was set from 18 west inputs
  (runs/routing.rst, ninth pass). Measured on all 1,592 timed inputs of the four copies
  at FF (`make tile-hold-gap`, runs/own_scripts.rst), the derated view reads at or below
  flat timing on 1,581 and up to 1.54 ps above it on 11 control and reset inputs
  (hdr_in_first, hdr_in_valid, rst_core_n and one cfg_wdata bit), each with 15 ps or more
  of flat hold. Flat timing, which passes, covers them.
- The west inputs need about 2,600 hold buffers. In flat timing at FF of the routed tile
  of commit 1afc754, the worst hold path runs from hdr_in_data[30] into u_part0's
  header1[30], whose clock behind the partition's header gate arrives at 385.29 ps on its
  late path, against 333.32 ps on the early path of the port reference register
  (runs/own_scripts.rst, west inputs in flat timing). Without the 5% derates these are
  about 366.9 and 350.9 ps, so about 36 ps of the 52.0 ps is on-chip variation on the
  two trees below the clock port, which share no buffer, and 16 ps is the capture
  register clocked later than the reference. An earlier reading, that balancing the top
  to the partition's mean register would help, was wrong: that would clock the reference
  earlier still. The tree is not changed.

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
`N passed, N failed`. On a clean clone of commit 39e7ab4, with an empty HOME, it passed
in 586 s (5 steps) on a 15-core machine: 238 s in the early checks, whose tile check
needs the partition's placed abstract and the tile's synthesis, 206 s in the function
checks and 138 s in the flow. The early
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
