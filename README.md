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

Neither level is signed off in the release build. The partition's whole sign-off run
ends ``SIGNOFF OPEN partition (not signed off): 26 passed; open: clocks``, on three flop
clock pins at 69.0 ps against 60 ps. The tile's ends ``SIGNOFF FAIL tile (not signed
off): 24 passed; failed: routing, lvs, parasitics; open: levels``, on one open net
(scan_in[8]) that its hold ECO left behind. The flow change meant to mend that net is
at the head of main but has not been built through yet (see Status).

Targets and results
-------------------

Figures are from the release build (runs/routing.rst, sixth pass): `make signoff` on a
clean clone of commit e10ecf0, moved to commit 8509ab9 (signoff/pending only) before
its sign-off steps, with its build folder started from the stages of the first clean
build of commit 1f3cf14, whose stages matched by content hash through the threshold
voltage ECO. Both builds ran 12 threads a stage. Slack is sign-off's, with extracted
parasitics.

| Target | Specification | Measured | State |
|---|---|---|---|
| clk_core at SS, 0.63 V, 100 C | 943 ps | partition: setup +7.83 ps, hold +3.86 ps (FF); tile: setup +9.30 ps, hold +0.93 ps (FF), both modes and three corners; flat across the hierarchy (scripts/flat_timing.tcl): setup +9.3 ps and hold +4.8 ps at SS, setup +191.7 ps and hold -6.0 ps at FF | met in sign-off; flat hold at FF missed |
| descriptor latency | exactly 10 cycles | 10 to 10 (bench) | met |
| throughput | 4 descriptors per cycle per tile | 4.000 (bench) | met |
| notification stream | at most one frame per 3 cycles | 0.333 frames per cycle sustained (bench) | met |
| queues per partition | 8 to 24 | 8, chosen from the cell count (runs/num_queues.rst) | met |
| cells per partition | about 24,000 | 33,237 synthesized, 36,779 placed | over the estimate, see runs/num_queues.rst |
| cells at the top | about 12,000 | 18,382 routed (scripts/check_implementation.py) | over the estimate: synthesis alone gives the top 13,400 cells, 5,402 of them scan flops, three quarters of those in the 12-beat frame FIFO (3,084 bits) and the four 256-bit frame chain stages (1,024); the fifth pass's routed top added 2,138 port buffers, 1,279 clock tree cells, 709 repair buffers, 319 hold buffers and 30 tie cells to them |
| cells in the tile | about 108,000 | 165,498 routed (scripts/check_implementation.py) | over the estimate |
| SRAM macros | 22 | 22 (5 per partition, 2 at the top) | met |
| partition utilization at the floorplan | 53% | 52.6% at the floorplan | met at the floorplan |
| die area | partition at most 15,856 um2, tile at most 85,933 um2 | partition 203.904 x 77.760 um (15,856 um2), tile 247.104 x 347.760 um (85,933 um2), fixed in the floorplan | met |
| tile outline | 1.4:1, channels at most 12 um | 1.407, 8.64 um channels | met |
| clock skew and insertion delay | balanced trees; port registers within 5% or 30 ps of the mean; clock slew at most 60 ps | partition: port skew 32.6 ps at SS (limit 47.15 ps), clock slew 69.0 ps at TT on 3 of 8,639 pins; tile: port skew 38.5 ps at SS on clk_core, clock slew 47.5 ps at TT | partition's clock slew missed |
| manufacturability rules | zero violations on the routed database | padding and M7 tracks clean at both levels; clock trunks partly off their layers (partition 54 of 322 nets, 40.16 um, worst 5.41 um; tile 28 of 159 nets, 24.42 um, worst 3.76 um) | missed after three attempts |
| static IR drop | 1.0% partition, 1.5% top, 2.5% end to end | partition 0.945% VDD, 0.876% VSS (sign-off); tile in sign-off 2.41% VDD and 3.48% VSS at the partitions' supply terminals (first clean build of 1f3cf14); own check with the partitions' current over their strap crossings 1.070% VDD and 1.185% VSS at the top's cells; end to end 1.38% VDD and 1.91% VSS (fifth pass) | partition met; tile met by the own check, open in sign-off (tool: row) |
| coverage | 90% of lines and branches | partition 99.1% / 98.6%, tile 99.5% / 98.9% | met |
| mutants | 85% of 30, 70% of 20 in control | partition 96.7% and 95%, tile 90% (27 of 30) and 100% (20 of 20) | met |
| sign-off | SIGNOFF PASS at every level | partition OPEN (clock slew), tile FAIL (open net) | not signed off |

Status
------

Closed: the specification and interface (doc/), the Python reference model, the RTL
of both levels at full size with NUM_QUEUES = 8, the vector testbench with ten runs,
constraints by mode, and the team's flow from RTL to GDS with a stage database each
(synthesis, floorplan, scan, placement, clock tree, global and detailed routing, three
ECO stages on the routed database, fill and extraction, GDS, the partition's abstract
with one timing view per corner), the hand-off set (`make handoff`, notes in
doc/handoff.rst) and `make signoff`. The outlines are fixed at the frozen figures, and
the build repeats: two clean builds of commit 1f3cf14 gave the same partition and the
same tile through global routing (runs/repeatability.rst). In the release build the
sign-off runs pass timing in both modes at all three corners, DRC, equivalence,
gate-level simulation and mutants at both levels, and the own checks pass the scan
shift of both levels, the scan port proof, the implementation targets and the tile's
own drop check.

RTL freeze is declared at commit 309638f. The RTL itself last changed at commit
ccae0e7, and no later commit touches rtl/. Coverage runs in CI (`make ci-function`).

The tile has one timing exception inside a clock beyond those of the partition: in
functional mode the scan inputs' setup is not checked, since the plan budgets scan
ports in shift mode only and scan_en = 0 keeps SI out of every flop there (hold stays
checked in both modes). scripts/check_scan_ports.py proves that reach on the netlists
(runs/own_scripts.rst).

Open:

- The tile's open net. The hold ECO of commit e10ecf0 mends the tile's port paths to a
  20 ps margin, because the flow times both corners against one port reference
  register where sign-off takes one a corner (rst_core_n missed hold by 5.67 ps in the
  first clean build). In the release build that put a buffer (hold3707) on scan_in[8]'s
  own net beside the die edge, and the router left it unrouted from the port, which
  fails routing, LVS and parasitics. Commit 69a4e6a holds the input ports' own nets
  during that repair; a trial repair on the release build's tile put no new buffer on a
  port net, but the change has not been routed or signed off.
- The partition's clock slew: 3 flop clock pins at 69.0 ps at TT (signoff/pending). A
  clock buffer beside each over-limit flop stalled the hold ECO's detailed route at 400
  spacing violations, and an SLVT swap of the leaf driver is not enough (72.8 ps at SS).
  The tile's levels check fails with it.
- Flat timing at FF: hold -6.0 ps (TNS -50.7 ps) on partition outputs into the top's
  bus_rdata registers and on the ntf_ready port paths.
- The tile's static drop in sign-off (a 'tool:' row): sign-off joins each partition's
  current at the middle of each of its M6 straps. scripts/tile_ir.tcl with
  TILE_IR_PARTITION_CURRENT=centres reproduces its 2.415% and 3.485%, and with the
  current over the strap crossings passes (runs/own_scripts.rst). In the release build's
  tile run the partitions' power table was not yet written, so its ir check counted the
  partitions at no power and passed (1.04% VDD, 1.16% VSS); that pass is not counted.
- Clock trunks off their layers at both levels, after three different attempts (lifted
  guides, widened guides, a second route of the trunks alone), with the cause read
  (runs/routing.rst, clock trunks, third attempt).
- The partition's whole run in the release build was made by hand in the same clone,
  because `make signoff`'s step found files of an earlier, stopped run in its folder.

Release 1.0
-----------

Release 1.0 is the build of commit 8509ab9 described above; doc/release_notes.rst
lists what it holds. Its verdicts, word for word from the runs (runs/release.rst):

- `make signoff`: ``7 passed, 5 failed`` in 3,147 s, the failed steps being
  signoff-partition (could not start), signoff-tile, own-sdc (the partition's four
  cases had no report yet; the tile's four matched sign-off), own-rules and own-flat.
- the partition's whole run: ``SIGNOFF OPEN partition (not signed off): 26 passed; open:
  clocks``
- the tile's whole run: ``SIGNOFF FAIL tile (not signed off): 24 passed; failed:
  routing, lvs, parasitics; open: levels``
- `signoff run --release` on the partition: ``SIGNOFF FAIL partition (not signed off):
  27 passed; failed: clocks; not applicable: lock, frozen, antenna, rebuilt, levels,
  faults``
- `signoff run --release` on the tile: ``SIGNOFF FAIL tile (not signed off): 23 passed;
  failed: routing, ir, lvs, parasitics, levels, record; not applicable: lock, frozen,
  antenna, rebuilt, faults``. Its record check fails because runs/signoff.csv holds the
  tile's whole run of the same build, which counted the partitions at no power
  (power_mw 18.214 recorded, 227.11 measured).

The release is therefore not signed off. The first clean `make signoff`, on commit
1f3cf14 from an empty build folder, took 7,611 s and ended with the partition failing
clock slew and the tile failing hold (runs/routing.rst, sixth pass).

Running it
----------

The test command is `make ci`, which `.ci/run` calls. It checks that the test
vectors match their generator, runs the four-state reset simulation, runs the
sign-off command's lock, design, bench, coverage and mutant checks at both levels,
takes the partition through global placement with the flow's own checks, and runs
the sign-off command's early checks at both levels. It ends with a line
`N passed, N failed`. On a clean clone of commit d243260, with an empty HOME, it
passed in 837 s (5 steps) on a 15-core machine, most of it in the early check of the
tile, which needs the partition's placed abstract and the tile's synthesis. The early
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
