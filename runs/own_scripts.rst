Own scripts
===========

Release 1.2
-----------

The project's own checks ran in `make signoff` on the release 1.2 build (commit 13d5ee2,
runs/release.rst, release 1.2): ``11 passed, 1 failed`` in 2,420 s on stages already
built.

======================================  ===========================================================
Script                                  Result
======================================  ===========================================================
scripts/check_rules.py                  FAIL on clock trunks at both levels (partition 60 of 318
                                        nets, 40.20 um, worst 2.92 um; tile 25 of 159 nets, 20.86
                                        um, worst 3.50 um); padding and reserved M7 tracks PASS
scripts/check_implementation.py         PASS, 7 targets met (SLVT 5.9% partition, 12.9% top of
                                        18,567 cells, 6.7% tile of 163,443)
scripts/flat_timing.tcl                 PASS, port budgets from the top's registers: slow corner
                                        setup +0.4 ps, hold +19.6 ps; fast corner setup +160.3
                                        ps, hold +3.9 ps
scripts/scan_shift.sh                   PASS at both levels (8,639 and 39,958 scan flops; the
                                        tile in 828 s)
scripts/check_scan_ports.py             PASS, 9 ports, 9 SE drivers through 38 buffers and
                                        inverters to scan_en
scripts/tile_ir.tcl                     PASS, top's cells 0.936% VDD and 1.040% VSS, crossings
                                        0.377% and 1.023%
scripts/handoff_check_sdc.py            PASS, 8 of 8 cases equal to sign-off's slack
scripts/fourstate_reset.sh              PASS
flow/route_check.tcl                    ROUTE PASS in the tile's ECO, clean-up and final stages
scripts/hold_cells.py                   PASS, the kinds add up to the 18,567 routed cells of the
                                        top; the hold ECO put in 195 BUFx2 (22 on west
                                        descriptor inputs, 170 on west header inputs, 3 on
                                        partition-to-top paths)
======================================  ===========================================================

scripts/partition_sources.py writes the partition's [power] sources from the grid's
figures. In `make ci` it compares them with signoff/partition.toml, and under
``openroad -python`` with ``--odb`` it compares them with the M6-to-M7 vias over each
partition in a built tile. Both were seen to fail once on a bad input:

- ``--check`` on signoff/partition.toml of commit 619be96 (bundles every 10.752 um):
  ``the [power] sources differ from scripts/partition_sources.py``, exit 1.
- ``--odb build/tile/pdn.odb`` of release 1.2: 518 VDD and 532 VSS bundle crossings over
  each partition, as in the block, exit 0.
- ``--odb`` on that database with one VSS M6-to-M7 via over u_part0 removed: ``u_part0
  VSS: a lone M6-M7 via at (208.336, 337.473)``, exit 1.

Ninth pass, release build
-------------------------

The project's own checks ran in `make signoff` on the release build (commit 479f50f,
runs/routing.rst, ninth pass): ``11 passed, 1 failed`` in 4,884 s, of which 1,850 s
built the tile from synthesis and wrote the views.

======================================  ===========================================================
Script                                  Result
======================================  ===========================================================
scripts/check_rules.py                  FAIL on clock trunks at both levels (partition 60 of 318
                                        nets, 40.20 um, worst 2.92 um; tile 34 of 160 nets, 26.44
                                        um, worst 3.62 um); padding and reserved M7 tracks PASS
scripts/check_implementation.py         PASS, 7 targets met (SLVT 5.9% partition, 11.4% top of
                                        21,427 cells, 6.6% tile of 166,303)
scripts/flat_timing.tcl                 PASS, port budgets from the top's registers: slow corner
                                        setup +3.1 ps, hold +19.6 ps; fast corner setup +186.6
                                        ps, hold +3.3 ps
scripts/scan_shift.sh                   PASS at both levels (8,639 and 39,958 scan flops; the
                                        tile in 1,436 s)
scripts/check_scan_ports.py             PASS, 9 ports, 9 SE drivers through 29 buffers and
                                        inverters to scan_en
scripts/tile_ir.tcl                     PASS, top's cells 1.028% VDD and 1.190% VSS, crossings
                                        0.377% and 1.028%
scripts/handoff_check_sdc.py            PASS, 8 of 8 cases equal to sign-off's slack
scripts/fourstate_reset.sh              PASS
flow/route_check.tcl                    ROUTE PASS in the tile's ECO, clean-up and final stages
======================================  ===========================================================

The flat check's earlier port budgets took the mean over every register of the flat
netlist, the partitions' 34,556 included. With them the eighth pass's tile read hold
+1.4 ps at the slow corner and +2.6 ps at the fast one; with the top's own mean the tile
of commit 29e4545, before the hold ECO's derated views, read +19.6 ps and -3.86 ps
(runs/routing.rst, ninth pass). With the fast corner's reference file cut to a bare
clock name the check failed (runs/checks.rst).

Eighth pass, release build
--------------------------

The project's own checks ran in `make signoff` on the release build (commit 498f3d9,
runs/routing.rst, eighth pass): ``11 passed, 1 failed`` in 2,712 s.

======================================  ===========================================================
Script                                  Result
======================================  ===========================================================
scripts/check_rules.py                  FAIL on clock trunks at both levels (partition 60 of 318
                                        nets, 40.20 um; tile 34 of 160 nets, 26.44 um, worst
                                        3.62 um); padding and reserved M7 tracks PASS
scripts/check_implementation.py         PASS, 7 targets met (SLVT 5.9% partition, 6.2% top of
                                        20,204 cells, 5.9% tile of 165,080)
scripts/flat_timing.tcl                 PASS: slow corner setup +3.3 ps, hold +1.4 ps; fast
                                        corner setup +176.9 ps, hold +2.6 ps
scripts/scan_shift.sh                   PASS at both levels (8,639 and 39,958 scan flops)
scripts/check_scan_ports.py             PASS, 9 ports, 9 SE drivers through 29 buffers and
                                        inverters to scan_en
scripts/tile_ir.tcl                     PASS, top's cells 1.028% VDD and 1.190% VSS, crossings
                                        0.377% and 1.025%
scripts/fourstate_reset.sh              PASS
flow/route_check.tcl                    ROUTE PASS in the tile's ECO, clean-up and final stages
flow/hold_view.tcl                      on the seventh pass's final tile with sign-off's FF
                                        parasitics it read -7.64 ps on u_builder.room_used[0],
                                        where sign-off read -7.645 ps
======================================  ===========================================================

Seventh pass, release build
---------------------------

The project's own checks ran in `make signoff` on the release build (commit dc8d105,
runs/routing.rst, seventh pass).

======================================  ===========================================================
Script                                  Result
======================================  ===========================================================
scripts/check_rules.py                  FAIL on clock trunks at both levels (partition 60 of 318
                                        nets, 40.20 um, worst 2.92 um; tile 28 of 160 nets, 19.57
                                        um, worst 2.54 um); padding and reserved M7 tracks PASS
scripts/check_implementation.py         PASS, 7 targets met: start utilization 52.6%, SLVT 5.9%
                                        partition, 6.9% top and 6.0% tile, aspect 1.407, the
                                        partition column, channels 8.64 um
scripts/flat_timing.tcl                 FAIL: slow corner setup WNS +4.7 ps, hold WNS -19.4 ps (TNS
                                        -1,916.7 ps, u_part0/cn_data[250] into chain_data[250]);
                                        fast corner setup WNS +193.0 ps, hold WNS -13.5 ps (TNS
                                        -918.9 ps, ntf_ready into u_builder.room_used[0])
scripts/scan_shift.sh partition         PASS, 8 chains hold all 8,639 scan flops and return every bit
scripts/handoff_check_sdc.py            PASS, 8 of 8 cases within 0.001 ps of sign-off's slack
scripts/scan_shift.sh tile              PASS, 9 chains hold all 39,958 scan flops and return every bit
                                        (1,150 s)
scripts/check_scan_ports.py             PASS, 9 ports, one SI endpoint each, 9 SE drivers traced
                                        through 28 buffers and inverters to scan_en
scripts/tile_ir.tcl                     PASS, top's cells 1.026% VDD and 1.146% VSS (limit 1.5%),
                                        partitions' strap crossings 0.377% and 1.022%
scripts/fourstate_reset.sh              PASS, control outputs known from core edge 3 (ntf_valid),
                                        5 (desc_out_valid) and ring edge 3
======================================  ===========================================================


Own scripts on the placed databases
-----------------------------------

The project's own checks were first run on the placed databases of commit 76c4a2f.
None of these is a sign-off result, since the levels are not routed.

======================================  ===========================================================
Script                                  Result
======================================  ===========================================================
scripts/check_rules.py (partition)      padding PASS (13,334 padded cells, 0 sides closer than one
                                        site), reserved M7 tracks PASS (no M7 in a partition), clock
                                        trunks not checked (no routed wires), so the report fails
scripts/check_implementation.py         start utilization 52.6% (PASS), SLVT 5.3% partition and
                                        7.1% tile (PASS), tile aspect 1.407 (PASS), partitions in a
                                        column (PASS), channels 8.64 um (PASS)
scripts/flat_timing.tcl                 slow corner setup WNS -35.3 ps, TNS -52.9 ps; fast corner
                                        hold WNS -2.7 ps, TNS -11.0 ps; ideal clocks and estimated
                                        parasitics, so it reports FAIL
scripts/scan_shift.sh (tile)            ``SCAN FAIL: 8 of 9 chains not confirmed, chains of known
                                        length hold 275 of 39958 scan flops``; only the clk_ring chain
                                        was confirmed, in a 28 minute Icarus run
======================================  ===========================================================

The flat setup miss of -35.3 ps lies within the 5% of the period allowed at placement,
and the tile's own view of the partition hid it, since that view comes from the
partition with ideal clocks. The scan result above was later explained. The chains were intact, but after
stitching the nets named ``scan_out[0]`` to ``scan_out[7]`` still joined u_part3 to the
top segment, and write_verilog wrote them under the port names, so each scan_out bit had
two drivers and read unknown. With those nets renamed, the placed tile passed the scan
shift simulation (chain 0 with 4,956 flops, chains 1 to 7 with 4,961, chain 8 with 275).
flow/scan_stitch.py now renames the old net when the port moves, and the netlist writer
in scripts/scan_shift.sh reports any net that keeps a port's name without being on it.

On the routed partition (runs/routing.rst) the scan shift simulation passes on all
eight chains (8,639 flops), and the rules report fails on the clock trunk layers only.

Own scripts on the routed levels
--------------------------------

Run on the second pass of the partition and the tile's first routed pass
(runs/routing.rst), from the repository root.

======================================  ===========================================================
Script                                  Result
======================================  ===========================================================
scripts/scan_shift.sh partition         SCAN PASS, 8 chains hold all 8,639 scan flops and return
                                        every bit (2 min 44 s)
scripts/scan_shift.sh tile              SCAN PASS, 9 chains hold all 39,958 scan flops and return
                                        every bit (chains 0 to 7 with 4,956 to 4,961 flops through
                                        the four partitions, chain 8 with 275; 32 min)
scripts/check_rules.py (partition)      FAIL on clock trunks only: 83 of 221 trunk nets with wire off
                                        M5 and M6 (541 um, worst 45 um); padding and M7 PASS
scripts/check_rules.py (tile)           FAIL on clock trunks only: 63 of 123 trunk nets with wire off
                                        M6 and M7 (1,771 um, worst 89 um); padding PASS (7,583
                                        cells), reserved M7 tracks PASS (966 tracks, no shape)
scripts/check_implementation.py         IMPLEMENTATION PASS, 7 targets (start utilization 52.6%,
                                        SLVT 5.8% in the partition, the top and the whole tile,
                                        aspect 1.407, channels 8.64 um)
scripts/flat_timing.tcl                 FLAT FAIL: SS setup -44.7 ps (scan_in into u_part0's first
                                        scan flops), SS hold -56.2 ps and FF hold -22.2 ps (partition
                                        outputs into top registers); clk_core arrival 428.6 to
                                        661.8 ps at SS
======================================  ===========================================================

Own scripts on the third pass
-----------------------------

Run on the partition's third pass and the tile's second routed pass (runs/routing.rst),
from the repository root. scripts/tile_ir.tcl reads the power table of the tile's
sign-off run with `--only` (TILE_IR_POWER=build/signoff/tile_timing/power/instances.tsv).

======================================  ===========================================================
Script                                  Result
======================================  ===========================================================
scripts/scan_shift.sh partition         SCAN PASS, 8 chains hold all 8,639 scan flops and return
                                        every bit
scripts/check_rules.py (partition)      FAIL on clock trunks only: 78 of 185 trunk nets with wire
                                        off M5 and M6 (626.67 um, worst 71.36 um); padding PASS
                                        (13,334 cells), no M7
scripts/check_rules.py (tile)           FAIL on clock trunks only: 73 of 122 trunk nets with wire
                                        off M6 and M7 (1,663.86 um, worst 77.14 um); padding PASS
                                        (7,583 cells), reserved M7 tracks PASS (966 tracks)
scripts/check_implementation.py         IMPLEMENTATION PASS, 7 targets (SLVT 5.7% partition, 4.3%
                                        top, 5.5% whole tile of 174,982 cells; aspect 1.407;
                                        channels 8.64 um)
scripts/check_scan_ports.py             SCAN PORTS PASS, 9 ports with one SI endpoint each, 9 SE
                                        drivers through 30 buffers and inverters to scan_en
scripts/flat_timing.tcl                 FLAT FAIL at the slow corner: setup +0.8 ps, hold -11.6 ps
                                        (TNS -502.8 ps); fast corner setup +147.7 ps, hold +4.6 ps
scripts/tile_ir.tcl                     TILE IR PASS: top 1.262% on VDD and 1.436% on VSS, partition
                                        strap crossings 0.559% and 1.156% (limit 1.5%), with the
                                        power table of sign-off's power check on this tile
scripts/scan_shift.sh tile              SCAN PASS, 9 chains hold all 39,958 scan flops and return
                                        every bit (chains 0 to 7 with 4,956 to 4,961 flops, chain 8
                                        with 275; about 30 minutes)
======================================  ===========================================================

Own scripts on the tile's third routed pass
-------------------------------------------

Run on the tile of the third routed pass (runs/routing.rst), built at commit b8f6d75,
and the partition's third pass, in a second work tree whose build folder held them.
scripts/tile_ir.tcl reads the power table of the tile's whole sign-off run.

======================================  ===========================================================
Script                                  Result
======================================  ===========================================================
scripts/check_rules.py (tile)           FAIL on clock trunks only: 49 of 120 trunk nets with wire
                                        off M6 and M7 (191.94 um, worst 20.25 um); padding PASS
                                        (7,583 cells), reserved M7 tracks PASS (966 tracks)
scripts/check_implementation.py         IMPLEMENTATION PASS, 7 targets (SLVT 5.7% partition, 4.9%
                                        top, 5.6% whole tile of 172,471 cells; aspect 1.407;
                                        channels 8.64 um)
scripts/check_scan_ports.py             SCAN PORTS PASS, 9 ports with one SI endpoint each, 9 SE
                                        drivers through 29 buffers and inverters to scan_en
scripts/flat_timing.tcl                 FLAT PASS: slow corner setup +14.8 ps, hold +7.3 ps; fast
                                        corner setup +148.3 ps, hold +0.7 ps
scripts/tile_ir.tcl                     TILE IR FAIL: top 1.603% on VDD (at delaybuf_5_clk_core)
                                        and 1.341% on VSS, partition strap crossings 0.559% and
                                        1.141% (limit 1.5%)
scripts/scan_shift.sh tile              SCAN PASS, 9 chains hold all 39,958 scan flops and return
                                        every bit (about 30 minutes)
======================================  ===========================================================

Own scripts on the fourth pass
------------------------------

Run on the fourth pass of both levels (runs/routing.rst): the partition built at commits
1d6c76e and 4e191c4, and the tile routed at commit 1d6c76e on the third pass's partition
views, taken through the threshold-voltage ECO on the fourth pass's views. The tile's
hold ECO did not finish, so its final database comes from the swaps' database. Run from
the repository root of the main work tree; scripts/tile_ir.tcl reads the power table of
the tile's whole sign-off run.

======================================  ===========================================================
Script                                  Result
======================================  ===========================================================
scripts/scan_shift.sh partition         SCAN PASS, 8 chains hold all 8,639 scan flops and return
                                        every bit (1 min 29 s)
scripts/check_rules.py (partition)      FAIL on clock trunks only: 62 of 185 trunk nets with wire
                                        off M5 and M6 (93.20 um, worst 20.08 um); padding PASS
                                        (13,334 cells), no M7
scripts/check_rules.py (tile)           FAIL on clock trunks only: 47 of 120 trunk nets with wire
                                        off M6 and M7 (242.01 um, worst 40.62 um); padding PASS
                                        (7,583 cells), reserved M7 tracks PASS (966 tracks)
scripts/check_implementation.py         IMPLEMENTATION PASS, 7 targets (SLVT 5.7% in the partition,
                                        the top and the whole tile of 169,248 cells; aspect 1.407;
                                        channels 8.64 um)
scripts/check_scan_ports.py             SCAN PORTS PASS, 9 ports with one SI endpoint each, 9 SE
                                        drivers through 31 buffers and inverters to scan_en
scripts/flat_timing.tcl                 FLAT FAIL: slow corner setup +4.1 ps, hold -26.1 ps (TNS
                                        -265.2 ps); fast corner setup +185.2 ps, hold -20.3 ps
                                        (TNS -263.4 ps), on u_part2's cfg_rdata into top registers
scripts/tile_ir.tcl                     TILE IR PASS: top 0.962% on VDD and 1.031% on VSS,
                                        partition strap crossings 0.381% and 1.036% (limit 1.5%)
scripts/scan_shift.sh tile              SCAN PASS, 9 chains hold all 39,958 scan flops and return
                                        every bit (chains 0 to 7 with 4,956 to 4,961 flops, chain 8
                                        with 275; 29 min 26 s)
======================================  ===========================================================

The partition's rules report above the fourth pass is that of its third pass.

scripts/check_scan_ports.py is the proof behind the tile's one exception inside a clock
(the scan inputs' setup in functional mode, see the specification's timing exceptions).
Before the routed tile existed it passed on the trial tile's placed and clock-tree
databases with the globally routed partition: each of the 9 scan inputs reaches exactly
one SI pin (the chain heads in u_part0, and the first clk_ring register for scan_in[8]),
the 9 SE pins trace back through 26 buffers and inverters to scan_en with an even number
of inversions, and all three Vt views of SDFHx1 give ``(!D * !SE) + (!D * !SI) + (SE *
!SI)``, which ignores SI at SE = 0. It failed, with exit status 1, on each of these bad
inputs, made from copies of those databases:

=============================================  =================================================
Bad input                                      Line
=============================================  =================================================
a scan_in net also drives a top flop's D       ``scan_in[3] reaches _20003_/D``
a chain head's SE on a NAND2's output          ``u_part0/cfg_rvalid$_SDFF_PN0_/SE traces back to
                                               u_part0/_45335_/Y (NAND2x1_ASAP7_75t_SL)``
a partition scan_in also drives a NAND2 input  ``scan_in[6] reaches u_part0/_30319_/B``
a partition scan_in also drives a clock gate   ``scan_in[2] reaches u_part0/g_late\[10\]...
                                               u_icg/ENA``
scan_en's top buffer swapped for an inverter   ``... SE sees scan_en through an odd number of
                                               inversions (1)``
Liberty next_state reading SI at SE = 0        ``SDFHx1_ASAP7_75t_L ... depends on SI at SE = 0``
a Liberty copy with a broken line              ``cannot read the Liberty: ... line 22102``
a missing database                             ``no database at 'build/tile/final.odb'``
=============================================  =================================================

scripts/tile_ir.tcl was seen to fail on bad inputs in an earlier run on a placed copy of
the tile: with the M7 VDD wires over u_part2 removed it ended ``TILE IR FAIL: no M7 VDD
wire crosses a supply strap of u_part2``, and with the power table missing it ended
``TILE IR FAIL: ... is missing``.

A truncated database makes OpenROAD abort in read_db (exit 134) before the script can
print a verdict, so that case fails without a FAIL line.

Own scripts on the fifth pass
-----------------------------

On the fifth pass of both levels every own check was run on the routed databases; the
results stand in runs/routing.rst (partition and tile, fifth pass). In short: flat
timing PASS (slow setup +6.2 ps and hold +5.4 ps, fast +191.7 ps and +1.5 ps), scan
shift PASS on both levels, scan port proof PASS, implementation targets PASS, the
tile's own IR check PASS (1.115% on VDD and 1.065% on VSS at the top's cells), and the
rules report FAIL on the clock trunk layers only, at both levels.

Clock trunks counted above the last buffer level
------------------------------------------------

The rules report took a net as a trunk only when its drivers and loads were all buffers
or inverters, so a clock net that fed clock gates, whose outputs are buffered further
down, was never checked. From commit 0a15404 every clock net none of whose loads is a
register's or a macro's clock pin counts as a trunk (flops, latches, SRAMs and, at the
tile, the partitions end the tree), and the report lists each offending net with its
loads. The pin reach stays at 1 um. On the fifth pass's routed databases:

==========  ===============================  ===============================
Level       Trunk definition until 0a15404   From 0a15404
==========  ===============================  ===============================
partition   185 nets, 50 off M5/M6           323 nets, 57 off M5/M6
            (37.78 um), worst 5.27 um        (111.18 um), worst 31.54 um
                                             (delaynet_17_clk_core)
tile        136 nets, 30 off M6/M7           164 nets, 32 off M6/M7
            (34.62 um), worst 5.94 um        (61.97 um), worst 24.19 um
                                             (clknet_leaf_0_clk_core)
==========  ===============================  ===============================

The fifth pass's partition is a bad input of the kind that the old definition missed:
seven of its clock nets that feed clock gates have wire off M5 and M6, two of them
feeding only gates (delaynet_9_clk_core, 2.09 um, and clknet_leaf_3_clk_core, 0.12 um).
The old script passed over all seven; the new one fails on them::

    trunk off its layers: delaynet_17_clk_core 31.54 um, loads BUFx12f_ASAP7_75t_L ICGx1_ASAP7_75t_L
    trunk off its layers: delaynet_9_clk_core 2.09 um, loads ICGx1_ASAP7_75t_L
    clock trunks: FAIL, 323 trunk nets for M5 and M6, nets with wire on other layers: 57
    (111.18 um), worst delaynet_17_clk_core (31.54 um), 7 of them feeding clock gates such
    as delaynet_17_clk_core

The tile's drop check with the partitions' current at their straps' middles
---------------------------------------------------------------------------

scripts/tile_ir.tcl takes TILE_IR_PARTITION_CURRENT: ``crossings`` (the default, which
make signoff runs) spreads each partition's current over its straps' crossings with the
top's M7, and ``centres`` draws it at the middle of each M6 supply pin shape, as the
sign-off solver does. On the fifth pass's routed tile:

==============  ================  ================  =====================  =====================
Mode            VDD, top cells    VSS, top cells    VDD at partitions      VSS at partitions
==============  ================  ================  =====================  =====================
crossings       1.115%            1.065%            0.381% (u_part3)       1.034% (u_part3)
centres         1.081%            1.022%            2.415% (u_part3)       3.485% (u_part0)
==============  ================  ================  =====================  =====================

The ``centres`` mode reproduces sign-off's 2.41% and 3.48%, and its terminal voltages
agree with sign-off's to within 6 uV. Sign-off's own tables show the entry point. In
build/signoff/tile/ir/VSS.voltage.csv the row ``u_part0,VSS,M1,108.8640,302.3730,0.024391``
(24.39 mV) sits at x = 108.864 um, the straps' middle, and VSS.current.csv carries 3.17 and
3.51 mA along u_part0's north VSS strap away from (108.864, 337.473) um
(``M6,106.1920,337.4730,M6,108.8640,337.4730,3.173e-03`` and
``M6,108.8640,337.4730,M6,111.5680,337.4730,3.511e-03``), with no via at that node. On VDD
the straps' middles lie under a VDD M7 bundle, whose vias take the current up at once.

VSS reads worse than VDD for two reasons. At the terminals, each VSS strap's current runs
2.7 um along 0.288 um of M6 to the nearest VSS bundle, which lies half the 5.376 um
bundle pitch from the middle. At the crossings, the VSS bump rows lie at y = 40 and 320 um
(40 um from the south edge and 27.8 um from the north) against 20 and 340 um for VDD, and
the VSS columns start at x = 40 um. The north edge is not short of VSS: u_part0's worst
VSS crossing reads 0.664%, at its west end. The short places are the south edge and the
west ends of the partitions, where the worst point (9.4, 8.1) um lies 44 um from the
nearest VSS bump against 16 um from a VDD bump. The south band has no free M9 room, and
a VSS M9 strap added at x = 7.5 um in a scratch copy took the VSS crossings only from
1.034% to 0.943%, so the grid is left as built.

End to end, the worst crossing plus the partition's own signed-off drop gives 0.381 +
0.996 = 1.38% on VDD and 1.034 + 0.875 = 1.91% on VSS, within the 2.5% of the
specification. Adding the worst points is conservative, since they do not lie at one place.

With TILE_IR_PARTITION_CURRENT=centre (a misspelt mode) the check fails with
``TILE IR FAIL: TILE_IR_PARTITION_CURRENT is centre, not crossings or centres``.

The tile's grid at the partitions' strap middles
------------------------------------------------

Since the sign-off solver takes each partition's current in at its straps' middles, all
on the line x = 108.864 um, we tried grids that are stronger there, to see whether the
tile can pass that model within the kit's rules. scripts/tile_ir_grid.tcl (not part of
the flow) rebuilds the tile's grid on a copy of the routed tile of commit 1afc754, with
signal wires and obstructions removed, and scripts/tile_ir.tcl then reads it in both
modes. With no change it gives the built grid's figures exactly. Its settings add M7
bundles on the groups of four tracks either side of the VDD bundle over the middles
(EXTRA_GROUPS, VSS on odd groups and VDD on even), and move the M8 straps onto the
partitions' strap pairs (M8_PITCH 5.4 um):

==========================================  ==========  ==========  ==========  ==========
Trial grid                                  VDD centre  VSS centre  VDD cells   VSS cells
==========================================  ==========  ==========  ==========  ==========
as built                                    2.388%      3.446%      0.999%      1.117%
4 groups a side                             1.590%      1.930%      1.000%      1.116%
8 groups a side                             1.512%      1.811%      0.999%      1.116%
8 groups, M8 on the pairs, 1.0 um apart     1.505%      2.036%      1.159%      1.133%
12 groups, M8 on the pairs, 1.0 um apart    1.497%      2.001%      1.160%      1.132%
8 groups, M8 on the pairs, 0.16 um apart    1.308%      1.656%      1.107%      1.007%
==========================================  ==========  ==========  ==========  ==========

The first two columns are the ``centres`` mode at the partitions' terminals and the last
two the top's cells in the same run; the limit is 1.5% for all. The extra bundles take
the current off the strap at once, which removes the 2.7 um of VSS strap that the built
grid charges. The rest of the drop lies in the M7 wire up to the nearest M8 strap of the
net and in the M8 run east and west to the bump columns, since the middles lie 11 um from
the VSS bumps at x = 80 and 120 um, and the south straps of u_part3 lie 32 um below the
first VSS bump row. Putting an M8 strap of each net over its own M6 strap would remove the
M7 wire, but the pair's straps are 0.384 um apart, and M8.S.8 of the kit's deck wants
1.0 um between long M8 edges; only the last trial, which breaks that rule, comes near. No
trial within the rules meets 1.5% on VSS, so the grid is left as built and the row stays
a tool: row. A trial with six M9 straps a column lost most of its VSS straps in pdngen
without a message and is not counted.

West inputs in flat timing
--------------------------

`make own-flat` on the routed tile of commit 1afc754, built on a second machine, ended
``FLAT PASS: setup and hold met at the slow and fast corners``, with ``corner fast: PASS,
setup WNS 186.6 ps, TNS 0.0 ps, hold WNS 3.3 ps, TNS 0.0 ps``. Its worst fast-corner hold
path (build/flat/fast_hold.rpt) is a west input, and its two clock paths share only the
clock port:

::

    Startpoint: hdr_in_data[30] (input port clocked by clk_core)
    Endpoint: u_part0/header1[30]$_DFF_P_
       1.44  333.32 ^ u_fifo.g_entry[0].beat[206]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_L)
      16.67  207.46 ^ clkbuf_partition_feed_7/Y (BUFx12f_ASAP7_75t_L)
      17.69  333.94 ^ u_part0/u_gate_header.u_icg/GCLK (ICGx1_ASAP7_75t_L)
       0.21  385.29 ^ u_part0/header1[30]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_L)
               3.32   slack (MET)

The launch side is the port reference register on its early path (derate 0.95) and the
capture side the header register on its late path (1.05). Taken back to nominal, the
reference is clocked at about 350.9 ps and the header register at 366.9 ps, so the 52.0
ps between them is about 36 ps of derate and 16 ps of real skew. This is why every west
input needs hold buffers. On this one the top's two ECO buffers (eco_hold_end_04134 and
eco_hold_end_14165550) and the partition's own hold5968 add 37.7 ps.

The partition view's hold derate against flat timing
----------------------------------------------------

The hold ECO derates the partition view's hold checks by 7%, a figure set from 18 west
inputs. `make tile-hold-gap` now measures it on every input of the four copies at the
fast corner in functional mode: scripts/hold_gap.tcl times each input's worst hold path
flat (in the flat check's own session, with its port reference) and on the view (set up
as flow/hold_view.tcl sets up the ECO's views, with sign-off's parasitics), plain and
derated, and scripts/hold_gap.py compares them. On the routed tile of commit 1afc754:

::

    1592 timed partition inputs, 52 untimed in flat timing
    view minus flat: -16.16 to 9.03 ps plain
    derated view above flat on 11 inputs, by at most 1.54 ps
      u_part1/hdr_in_first: flat 15.56 ps, view 24.32 ps, derated 17.10 ps (u_part1/header_first1$_SDFF_PN0_/D)
      u_part1/rst_core_n: flat 43.30 ps, view 52.32 ps, derated 44.82 ps (u_part1/g_late[10].u_stage.rst_n$_DFF_P_/D)

The 52 untimed inputs are scan_en, which functional mode holds at 0, and cfg_wdata[20]
to [31], which no register of the partition reads. The derated view reads at or below
flat timing on 1,581 inputs, the 1,408 west data inputs among them. On 11 it reads up to
1.54 ps above: hdr_in_first, hdr_in_valid and rst_core_n of each copy, whose paths end on
header_first1 or the reset pipeline, and u_part1's cfg_wdata[16]. Each of those has 15.05
ps of flat hold or more, so the derate's shortfall there costs no margin that the ECO
relies on.

The first run of the target failed with ``HOLD GAP FAIL: the two tables list different
pins``, because the view side also listed the partition's supply pins as inputs; they are
now left out.

Plain hand-off SDC against sign-off's slack
-------------------------------------------

`make handoff` writes one plain SDC for each level, mode and corner from a timing
session set up as sign-off sets up the mode (scripts/handoff_sdc.tcl), and `make
own-sdc` times each in an OpenROAD session of its own with one corner and the hand-off
SPEF loaded (scripts/handoff_check_sdc.py). Run on the fifth pass's databases and
sign-off reports, before the rebuild:

=========  =====  ===============  ===============  ============  ======
Level      Mode   Corner, check    Plain SDC (ps)   Sign-off      Result
=========  =====  ===============  ===============  ============  ======
partition  func   SS setup         15.363           15.363        PASS
partition  func   FF hold          5.587            5.587         PASS
partition  shift  SS setup         4548.905         4548.905      PASS
partition  shift  FF hold          5.587            5.587         PASS
tile       func   SS setup         6.204            6.204         PASS
tile       func   FF hold          3.012            3.012         PASS
tile       shift  SS setup         278.650          278.650       PASS
tile       shift  FF hold          3.012            3.012         PASS
=========  =====  ===============  ===============  ============  ======

With the partition's functional slow-corner SDC edited to a 900 ps period it failed with
``FAIL partition func SS setup: -27.637 ps from the plain SDC, 15.363 ps in sign-off,
difference -43.000 ps``, and it failed with ``FAIL ... cannot run (...)`` on a missing
SPEF, a missing report.json, a report without the figure and an SDC with an invalid
command.

Shift mode needs one change to the kit's flop libraries. Their clock gates' CLK to GCLK
arcs carry the condition ``(ENA) + (!ENA * SE)``, which OpenSTA disables once SE is held
at 1, so every gated clock would stop at its gate. Sign-off times without that
condition. scripts/handoff_liberty.sh writes run-time copies without it into
build/handoff/kit, which the SDC writer and the check read; with the stock libraries
the shift-mode slack differed from sign-off's by up to 4.4 ps.
