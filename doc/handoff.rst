Jerboa-CP hand-off notes
========================

The Jerboa-CP tile (``jcp_tile``) is handed over as a hard macro together with its
hardened partition (``jcp_partition``), which the tile places four times in a column
under a top strip on its east side. What is seen at the ports and registers is given
in the interface document (Jerboa-CP interface), and the tile's place in the switch in
the integration notes (Jerboa-CP integration notes). These notes give the physical and
timing data that the chip needs.

The release build is release 1.2. It mends the hold-off time of a grant that waited for
frame FIFO room, so the tile is rebuilt from synthesis, while the partition is byte for
byte that of releases 1.0 and 1.1. The partition passes its whole sign-off run. The tile
is routed to GDS on the partition's views, and its whole sign-off run is OPEN on its
static drop alone, a tool item. Every other check, hold and setup in both modes at all
three corners included, passes. Flat timing across the hierarchy passes at both
corners. The rules report still finds clock trunks off their layers at both levels.

Runs
----

Every measured figure below names the run that made it, by the names in this table.
A rebuild replaces this table and the figures that name its runs. Targets and budgets
name the document section that sets them instead.

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - Run
     - Made by
   * - release build
     - ``make partition-route partition-abstract`` from an empty build folder on the tree
       of commit cff43f8 (the notification builder's RTL change on top of 619be96), then
       ``make tile-route`` and ``make signoff`` in the repository at commit 13d5ee2, 12
       threads a stage. The tile was built from synthesis with the ECO clean-up fix of
       13d5ee2. That fix also ran the partition's ECO clean-up stage again, which gave the
       same database, so the partition's later stages were kept. ``make signoff`` found
       every stage built, wrote the hand-off views (the manifest names commit 13d5ee2) and
       ran the sign-off runs and own checks below. The partition's ``final.odb`` is byte
       for byte that of releases 1.0 and 1.1 (SHA-256 begins a3b0e3a5), and the tile's
       ``final.odb`` SHA-256 begins ee26e74b.
   * - release partition sign-off
     - whole sign-off run with ``--record`` on the release build's partition, in
       ``make signoff``. ``SIGNOFF PASS partition``. Its static drop takes its sources
       where the built tile's M7 bundles cross the partition's straps.
   * - release tile sign-off
     - whole sign-off run with ``--record`` on the release build's tile, in
       ``make signoff`` after the partition's run. ``SIGNOFF OPEN tile``, open on ir
       alone. Its power and drop count each partition at the power of the partition's
       own run.
   * - release own checks
     - the project's own checks in the same ``make signoff`` on the release build, as
       its log reports them

Timing on paths through the SRAMs rests on the kit's typical-only SRAM views, with 10%
derates each way, and power and drop rest on the stated macro power, so those figures
are estimates. The tile is timed on the partition's Liberty views. Flat timing across
the hierarchy covers the paths inside the partitions.

Outlines and layers
-------------------

Both levels have a core 1.080 um inside the die on every side (release build).

=========  =========================  ====================================  ===================
Level      Die (um)                   Contents                              Run
=========  =========================  ====================================  ===================
partition  203.904 x 77.760           36,219 cells, four                    release build,
           (15,856 um2)               ``fakeregfile_128x64`` and one        release own checks
                                      ``fakeram7_64x256``
tile       247.104 x 347.760          four partitions, 18,567 cells of the  release build,
           (85,933 um2, 1.407:1)      top and two ``fakeram_256x64``,       release own checks
                                      163,443 cells in all
=========  =========================  ====================================  ===================

The die outlines are the ceilings locked at RTL freeze (Jerboa-CP specification,
Floorplan). In the tile every block stands in R0:

===============================  ======================  ======================  =============
Instance                         Lower left (um)         Upper right (um)        Run
===============================  ======================  ======================  =============
``u_part0`` (north)              6.912, 265.680          210.816, 343.440        release build
``u_part1``                      6.912, 179.280          210.816, 257.040        release build
``u_part2``                      6.912, 92.880           210.816, 170.640        release build
``u_part3`` (south)              6.912, 6.480            210.816, 84.240         release build
``u_builder.u_table_low``        220.752, 47.520         237.472, 89.520         release build
``u_builder.u_table_high``       220.752, 2.160          237.472, 44.160         release build
===============================  ======================  ======================  =============

The partitions are 8.64 um apart, and the strip east of them is 36.288 um wide.

=========  ==============  ==================================  ================  ============
Level      Signal routing  Supply                              Pins              Clock trunks
=========  ==============  ==================================  ================  ============
partition  M2 to M6        rails M1, M2; straps M5, M6         signals M4;       M5, M6
                                                               supply M6
tile       M2 to M7        rails M1, M2; straps M5, M6;        signals M4, M5;   M6, M7
                           bundles M7; straps M8, M9           supply M9
=========  ==============  ==================================  ================  ============

Signal wire by layer, in um, from the sign-off runs (release partition sign-off,
release tile sign-off):

=====  =========  =======
Layer  Partition  Tile
=====  =========  =======
M2     46,078     31,131
M3     82,469     95,784
M4     80,427     51,574
M5     24,246     63,845
M6     46,837     16,751
M7     0          20,247
All    280,056    279,333
=====  =========  =======

Pins
----

Signal pins are 0.024 um wide and reach 0.24 um in from the die edge, on M4 at the
west and east edges and on M5 at the south edge. Positions are pin centres in the
level's own coordinates. The highest bit of each bus, or of each partition's slice of
a tile bus, is the northmost on the west and east edges and the westmost on the south
edge. The north edge has no pins.

Tile pins (release build). Each west and east port of partition p stands level with that
partition's own pin, so a bit crosses the margin or the strip straight through its
port buffer.

=====  ====================================  =================  =====================
Edge   Ports                                 Layer              Span (um)
=====  ====================================  =================  =====================
west   ``desc_in_data[95:0]``                M4, x = 0          y 265.788 to 286.620
west   ``desc_in_valid[0]``                  M4                 y 286.812
west   ``hdr_in_data[255:0]``                M4                 y 287.052 to 342.876
west   ``hdr_in_valid[0]``,                  M4                 y 343.116, 343.308
       ``hdr_in_first[0]``
west   ``desc_in_data[191:96]``              M4                 y 179.388 to 200.220
west   ``desc_in_valid[1]``                  M4                 y 200.412
west   ``hdr_in_data[511:256]``              M4                 y 200.652 to 256.476
west   ``hdr_in_valid[1]``,                  M4                 y 256.716, 256.908
       ``hdr_in_first[1]``
west   ``desc_in_data[287:192]``             M4                 y 92.988 to 113.820
west   ``desc_in_valid[2]``                  M4                 y 114.012
west   ``hdr_in_data[767:512]``              M4                 y 114.252 to 170.076
west   ``hdr_in_valid[2]``,                  M4                 y 170.316, 170.508
       ``hdr_in_first[2]``
west   ``desc_in_data[383:288]``             M4                 y 6.588 to 27.420
west   ``desc_in_valid[3]``                  M4                 y 27.612
west   ``hdr_in_data[1023:768]``             M4                 y 27.852 to 83.676
west   ``hdr_in_valid[3]``,                  M4                 y 83.916, 84.108
       ``hdr_in_first[3]``
east   ``desc_out_data[95:0]``               M4, x = 247.104    y 265.788 to 284.220
east   ``desc_out_mark[7:0]``                M4                 y 284.412 to 285.756
east   ``desc_out_valid[0]``                 M4                 y 285.948
east   ``desc_out_data[191:96]``             M4                 y 179.388 to 197.820
east   ``desc_out_mark[15:8]``               M4                 y 198.012 to 199.356
east   ``desc_out_valid[1]``                 M4                 y 199.548
east   ``desc_out_data[287:192]``            M4                 y 92.988 to 111.420
east   ``desc_out_mark[23:16]``              M4                 y 111.612 to 112.956
east   ``desc_out_valid[2]``                 M4                 y 113.148
east   ``desc_out_data[383:288]``            M4                 y 6.588 to 25.020
east   ``desc_out_mark[31:24]``              M4                 y 25.212 to 26.556
east   ``desc_out_valid[3]``                 M4                 y 26.748
east   ``ntf_data[255:0]``                   M4                 y 87.708 to 125.100
east   ``ntf_ready``, ``ntf_last``,          M4                 y 125.196, 125.340,
       ``ntf_valid``                                            125.436
east   ``clk_core``                          M4                 y 174.972
south  ``scan_in[8:0]``                      M5, y = 0          x 181.596 to 194.028
south  ``scan_en``, ``rst_core_n``           M5                 x 195.612, 197.148
south  ``clk_ring``                          M5                 x 198.732
south  ``rst_ring_n``                        M5                 x 200.268
south  ``ring_in_valid``                     M5                 x 201.852
south  ``ring_in_data[7:0]``                 M5                 x 203.388 to 214.284
south  ``ring_out_valid``                    M5                 x 215.868
south  ``ring_out_data[7:0]``                M5                 x 217.404 to 228.300
south  ``scan_out[8:0]``                     M5                 x 229.884 to 242.316
=====  ====================================  =================  =====================

Partition pins (release build). The west edge carries the header beats in the north
for the header store and the descriptor in the south for the pipe. On the east edge the
clock pin is at the middle, where the tile's trunk taps it, with the notification
handshake north of it and the register bus, reset, scan and descriptor outputs south
of it.

=====  ====================================  =================  =====================
Edge   Ports                                 Layer              Span (um)
=====  ====================================  =================  =====================
west   ``desc_in_data[95:0]``                M4, x = 0          y 0.108 to 20.940
west   ``desc_in_valid``                     M4                 y 21.132
west   ``hdr_in_data[255:0]``                M4                 y 21.372 to 77.196
west   ``hdr_in_valid``, ``hdr_in_first``    M4                 y 77.436, 77.628
east   ``cn_req``                            M4, x = 203.904    y 77.676
east   ``cn_source[8:0]``                    M4                 y 76.380 to 77.532
east   ``cn_grant``, ``cn_drop``             M4                 y 76.236, 76.092
east   ``cn_valid``, ``cn_last``             M4                 y 75.948, 75.804
east   ``cn_data[255:0]``                    M4                 y 39.036 to 75.660
east   ``clk_core``                          M4                 y 38.892
east   ``cfg_valid``, ``cfg_write``          M4                 y 38.700, 38.508
east   ``cfg_addr[9:0]``                     M4                 y 36.540 to 38.316
east   ``cfg_wdata[31:0]``                   M4                 y 30.348 to 36.348
east   ``cfg_rvalid``                        M4                 y 30.156
east   ``cfg_rdata[31:0]``                   M4                 y 23.964 to 29.964
east   ``rst_core_n``, ``scan_en``           M4                 y 23.772, 23.580
east   ``scan_in[7:0]``                      M4                 y 21.996 to 23.388
east   ``scan_out[7:0]``                     M4                 y 20.460 to 21.804
east   ``desc_out_valid``                    M4                 y 20.268
east   ``desc_out_mark[7:0]``                M4                 y 18.732 to 20.076
east   ``desc_out_data[95:0]``               M4                 y 0.108 to 18.540
=====  ====================================  =================  =====================

Reserved M7 tracks
------------------

M7 is vertical, with 3,861 tracks across the tile at a 0.064 um pitch from x = 0.016
um. Every fourth track, counted from the die's west edge (index 0 mod 4), is free of
any shape, supply included, for the chip's own routing over the tile. These are the
966 tracks at x = 0.016 + 0.256k um (k = 0 to 965, the last at 247.056 um), each kept
clear 0.032 um wide over the whole die height (release build). The partitions stand on
the same grid (their west edge at x = 6.912 um) and use no M7. The tile's own M7
supply bundles use tracks 4k+1 and 4k+3, and its signals the others. The rules report
finds no shape on the 966 tracks (release own checks). The tile's LEF blocks M7 with 965
strips between these tracks, each 0.048 um clear of a track's centre line, so that a
chip router sees the tracks as free (flow/lef.tcl).

Power
-----

The supplies are VDD and VSS. The static drop limit of 2.5% is shared as 1.5% for the
top and 1.0% for each partition (Jerboa-CP specification, Power).

===========  =====  ======================================================  ===============
Level        Net    Supply pins                                             Run
===========  =====  ======================================================  ===============
tile         VDD    24 M9 straps, 2 um wide and 345.618 um long, four to    release build
                    a bump column at its centre -7.5, -2.5, +2.5 and +7.5
                    um, columns at x = 20 + 40k um (x = 12.5 to 227.5 um)
tile         VSS    23 M9 straps as for VDD, columns at x = 40k um          release build
                    (x = 32.5 to 242.5 um, since a strap at 247.5 um
                    would fall outside the die)
partition    VDD    14 M6 straps, 0.288 um wide and 201.744 um long, at     release build
                    y = 1.977 + 5.4k um
partition    VSS    14 M6 straps as for VDD, at y = 1.593 + 5.4k um         release build
===========  =====  ======================================================  ===============

The tile feeds the partitions' M6 pins from its M7 bundles, a VDD bundle every 5.376
um and VSS halfway between, and lifts their current to M8 straps 1.6 um wide that
alternate between VDD and VSS every 2.857 um (Jerboa-CP specification, Power).

The tile's drop analysis assumes supply bumps 10 um across, VDD at x and y = 20 + 40k
um and VSS at x and y = 40k um. The 54 VDD and 48 VSS bumps whose footprint lies inside
the core are the sources, each taken at ten points, five points 2 um apart on each of
the two M9 straps under the bump, so 540 points for VDD and 480 for VSS (release tile
sign-off). The partition's own analysis takes its sources at the crossings of its M6
straps with the tile's M7 bundles, a VDD bundle every 5.376 um from x = 5.264 um and a
VSS bundle halfway between, 518 points for VDD and 532 for VSS (release partition
sign-off). Both analyses take the power of the testbench's sustained workload
(``+test=workload``) in ``func`` at TT.

==========================  ==================================  =========  ============  ==========
Macro                       Kind                                Each (mW)  Instances     Total (mW)
==========================  ==================================  =========  ============  ==========
``fakeregfile_128x64``      1R1W, sketch row                    3          16, four a    48
                                                                           partition
``fakeram7_64x256``         single port, header store           4          4, one a      16
                                                                           partition
``fakeram_256x64``          single port, hold-off table         4          2, top        8
==========================  ==================================  =========  ============  ==========

These are the specification's estimates for the analysis (Jerboa-CP specification,
Power), 16 mW a partition, 8 mW at the top and 72 mW for the tile.

=======================  ===================  ===============================  ==========================
Result                   Partition            Tile                             Run
=======================  ===================  ===============================  ==========================
power, TT, workload      51.67 mW             225.19 mW, with each partition   release partition and tile
                                              at the 51.67 mW of its own run   sign-off
static drop, VDD         0.862% (6.03 mV)     2.388% (16.7 mV) at u_part3      release partition and tile
                                              (open)                           sign-off
static drop, VSS         0.857% (6.00 mV)     3.4457% (24.1 mV) at u_part0     release partition and tile
                                              (open)                           sign-off
tile's own drop check                         225.19 mW, each partition at     release own checks
                                              51.67 mW. Top's cells 0.936%
                                              on VDD and 1.040% on VSS, the
                                              partitions' strap crossings
                                              0.377% and 1.023%
=======================  ===================  ===============================  ==========================

The tile's own drop check spreads each partition's current over the crossings of its
straps with the tile's M7 bundles, instead of joining it to the middle of each strap.

Clocks, modes and corners
-------------------------

=============  ========  ==========  ==========================================
Clock          func      shift       Notes
=============  ========  ==========  ==========================================
``clk_core``   943 ps    10 ns       every partition and the top
``clk_ring``   8 ns      10 ns       top only, asynchronous to clk_core
=============  ========  ==========  ==========================================

The modes are functional (``func``, ``scan_en`` = 0) and scan shift (``shift``,
``scan_en`` = 1), each set by case analysis on ``scan_en``. Both modes are signed off at
three corners, whose supply and temperature are those of the kit's Liberty:

======  ========  ===========  ==========================================
Corner  Supply    Temperature  Use
======  ========  ===========  ==========================================
SS      0.63 V    100 C        setup and hold, the 943 ps target
TT      0.70 V    25 C         setup and hold, power, drop, clock slew
FF      0.77 V    0 C          setup and hold
======  ========  ===========  ==========================================

Setup uncertainty is 28 ps and hold uncertainty 8 ps on every clock in both modes. The
derates are 5% each way on every cell and net, and 10% each way on the SRAM cells,
whose views are typical only. Sign-off extracts each corner with one set of RC rules,
so the wire capacitance is the same at all three, 46.64 pF in the partition (release
partition sign-off) and 50.30 pF at the tile (release tile sign-off).

Port budgets
------------

Port delays count from the mean clock arrival at the level's port registers, and are
given at the slow corner. Minimum input and output delays are 0 ps everywhere. Inputs
are driven by BUFx2_ASAP7_75t_L and the clocks by BUFx4_ASAP7_75t_L. Outputs carry
5 fF, and ``ntf_valid``, ``ntf_last`` and ``ntf_data`` 10 fF.

Tile (Jerboa-CP integration notes, Timing budgets at the boundary). The reset, scan and
scan enable ports get half the period of their clock:

============  ==============================================  ========  ===========  ===========  ======
Interface     Ports                                           Clock     func input   func output  shift
============  ==============================================  ========  ===========  ===========  ======
west          ``desc_in_*``, ``hdr_in_*``                     clk_core  380 ps                    5 ns
east          ``desc_out_*``                                  clk_core               425 ps       5 ns
notification  ``ntf_ready`` in; ``ntf_valid``, ``ntf_last``,  clk_core  515 ps       515 ps       5 ns
              ``ntf_data`` out
ring          ``ring_in_*``, ``ring_out_*``                   clk_ring  4 ns         4 ns         5 ns
core service  ``rst_core_n``, ``scan_in[7:0]`` in;            clk_core  471.5 ps     471.5 ps     5 ns
              ``scan_out[7:0]`` out
ring service  ``rst_ring_n``, ``scan_in[8]`` in;              clk_ring  4 ns         4 ns         5 ns
              ``scan_out[8]`` out
scan enable   ``scan_en``                                     both      471.5 ps                  5 ns
                                                                        and 4 ns
============  ==============================================  ========  ===========  ===========  ======

The scan inputs have no setup check in ``func`` (see Timing exceptions), so there only
their hold is checked, against the minimum delay of 0 ps.

Partition (Jerboa-CP specification, Port budgets), where the budgets are the team's
and not locked. Every port is on clk_core:

============  ==============================================  ===========  ===========  ======
Interface     Ports                                           func input   func output  shift
============  ==============================================  ===========  ===========  ======
west          ``desc_in_*``, ``hdr_in_*``                     480 ps                    5 ns
east          ``desc_out_*``                                               525 ps       5 ns
strip in      ``rst_core_n``, ``cn_grant``, ``cn_drop``,      471.5 ps                  5 ns
              ``cfg_valid``, ``cfg_write``, ``cfg_addr``,
              ``cfg_wdata``, ``scan_en``
scan in       ``scan_in[7:0]``                                591.5 ps                  5 ns
strip out     ``cn_req``, ``cn_source``, ``cn_valid``,                     471.5 ps     5 ns
              ``cn_last``, ``cn_data``, ``cfg_rvalid``,
              ``cfg_rdata``, ``scan_out[7:0]``
============  ==============================================  ===========  ===========  ======

The partition's timing views are written without a driving cell on its inputs, because
the timing model would otherwise add that cell's delay to every arc, and the tile's
own buffers drive them.

Timing exceptions
-----------------

Every exception has a written reason beside it in the constraints. Sign-off counts the
case analysis on ``scan_en`` as one, so it reports 1 exception in the partition and 6
at the tile, with 489 excepted endpoints at the tile (release partition sign-off,
release tile sign-off).

.. list-table::
   :header-rows: 1
   :widths: 30 8 8 54

   * - Exception
     - Level
     - Mode
     - Reason, and what proves or asserts it
   * - ``set_case_analysis`` on ``scan_en``
     - both
     - both
     - Each mode holds scan_en at its value, 0 in ``func`` and 1 in ``shift``.
   * - ``set_max_delay -ignore_clock_latency 943`` from clk_ring to clk_core and from
       clk_core to clk_ring
     - tile
     - both
     - The clocks are asynchronous. Every path between them is a toggle through a
       ``jcp_sync`` synchronizer, or request and answer registers held stable until
       that toggle is seen. Sign-off's crossing check finds every crossing listed with
       its scheme (release tile sign-off): the request toggle and the answer toggle
       through their synchronizers, 67 qualified request paths and 66 qualified answer
       paths, and the core reset into the ring node through its own synchronizer. It
       checks structure only, and the data's stability is left to the testbench runs
       ``reset_core``, ``reset_ring`` and ``ring``.
   * - ``set_false_path -hold`` both ways between the clocks
     - tile
     - both
     - The same crossings, which have no hold check.
   * - ``set_false_path -setup -from [get_ports scan_in*]``
     - tile
     - func
     - The scan inputs are budgeted in shift only. Each one reaches only SI pins of
       scan flops whose SE follows scan_en, which is 0 here, and the kit's scan flop
       ignores SI at SE = 0. The project's scan port proof shows this on the routed
       netlists of both levels, with one SI endpoint for each of the 9 ports (release
       own checks). Hold stays checked in both modes, and setup in ``shift``. The
       eight core scan inputs are listed to sign-off as a static crossing into
       ``u_part0`` in ``func``, with the same reason.

The partition has no exception beyond the case analysis. Its scan inputs stay timed in
``func``, at the later input delay in the partition's port budgets, because the kit's
scan flops time SI with scan_en at 0. The implementation flow, and only the flow,
leaves ``scan_en`` free so that shift paths get hold repair, and gives its paths ten
core cycles for setup (``set_multicycle_path -setup 10``, ``-hold 9``). At the tile it
also cuts each clock's copy of scan_en into the other clock's registers. None of these
is in the sign-off modes or in the hand-off constraints (Jerboa-CP specification,
Timing exceptions).

Scan
----

Full scan with synchronous resets. Shift runs both clocks at 10 ns (100 MHz) with
``scan_en`` = 1. Every scan flop of the kit inverts, so a chain's output is its input
delayed by the chain's length and inverted when the length is odd. The lengths below
are from the scan shift simulation of the routed netlists (release own checks), which
returned 128 of 128 bits on every chain.

======  ==========  ======================================  ======  ============
Chain   Clock       Path                                    Flops   Output
======  ==========  ======================================  ======  ============
0       clk_core    ``scan_in[0]``, chain 0 of ``u_part0``  4,956   not inverted
                    to ``u_part3``, a top segment,
                    ``scan_out[0]``
1 to 7  clk_core    as chain 0, for chain i                 4,961   inverted
8       clk_ring    ``scan_in[8]``, the top's clk_ring      275     inverted
                    registers, ``scan_out[8]``
======  ==========  ======================================  ======  ============

The tile holds 39,958 scan flops in its 9 chains. In the partition chain 0 holds 1,079
flops (inverted) and chains 1 to 7 hold 1,080 each (not inverted), 8,639 in all, so by
difference the top segments hold 640 flops on chain 0 and 641 on the others. In
``shift`` the tile's worst setup slack is +403.1 ps at SS and its hold slack is that of
``func`` (release tile sign-off).

Clock insertion delay and skew at the ports
-------------------------------------------

The tile's ``clk_core`` has entered at the middle of its east edge since release 1.1.
The release runs do not report the clock arrival at the partitions' ``clk_core`` pins,
so no figure is given for it here. The insertion delay below is sign-off's mean clock
arrival at the level's registers, from its clock port, in ``func``. Port skew is the
largest distance of a port register's arrival from that mean, and its limit in ``func``
is 5% of the period (47.15 ps on clk_core, 400 ps on clk_ring).

=========  ==========  ==============  =======  =======  =======  =============  ==========================
Level      Clock       Port registers  SS (ps)  TT (ps)  FF (ps)  Port skew SS   Run
=========  ==========  ==============  =======  =======  =======  =============  ==========================
partition  clk_core    830             298.9    222.9    181.0    29.1 ps        release partition sign-off
tile       clk_core    279             445.6    338.4    279.4    45.3 ps        release tile sign-off
tile       clk_ring    21              131.1    101.6    86.3     11.1 ps        release tile sign-off
=========  ==========  ==============  =======  =======  =======  =============  ==========================

Port skew at TT and FF is 24.2 and 22.3 ps in the partition, 44.3 and 44.5 ps on the
tile's clk_core, and 10.8 and 10.7 ps on its clk_ring. The worst register clock slew at
TT is 34.7 ps in the partition and 34.6 ps at the tile (``ntf_last``), so no flop clock
pin is over the 60 ps limit. The whole tree's skew is 75.8 ps in the partition and
79.2 ps at the tile (release partition sign-off, release tile sign-off). Note that the
tile's port skew on clk_core at SS is within 1.9 ps of its limit.

Sign-off state
--------------

==========================  ============================  ============================  ============================
Figure                      Partition                     Tile                          Run
==========================  ============================  ============================  ============================
setup slack, worst          +4.74 ps at SS                +0.41 ps at SS, from          release partition and tile
                                                          ``ntf_ready`` to the frame    sign-off
                                                          FIFO's count
hold slack, worst           +0.18 ps at FF                +4.06 ps at FF, +12.67 ps at  release partition and tile
                                                          TT, +27.13 ps at SS           sign-off
flat across the hierarchy                                 setup +0.4 ps and hold        release own checks
                                                          +19.6 ps at SS, setup
                                                          +160.3 ps and hold +3.9 ps
                                                          at FF
plain SDC against sign-off  4 of 4 cases equal            4 of 4 cases equal            release own checks
verdict                     ``SIGNOFF PASS partition: 28  ``SIGNOFF OPEN tile (not      release partition and tile
                            passed; not applicable:       signed off): 28 passed;       sign-off
                            frozen, antenna, rebuilt,     open: ir; not applicable:
                            levels, faults, record``      frozen, antenna, rebuilt,
                                                          faults, record``
==========================  ============================  ============================  ============================

Each plain SDC case (setup at SS and hold at FF, in each mode) gave the same slack as
sign-off to within 0.001 ps, against a tolerance of 1.0 ps.

The tile is timed on the partition's Liberty views, whose hold arcs come from the
partition's late arrivals and so lack its internal on-chip variation. Flat timing can
therefore read a partition input's hold worse at FF than the views do. That gap was not
measured on this build, because ``make tile-hold-gap`` was not run. The tile's hold ECO
mends paths into the partitions on views whose hold checks it derates by 8.5%
(``flow/eco_repair.tcl``). In the release build it found 197 endpoints under its 4 ps
margin on those views, worst -3.5 ps, and put a BUFx2 in front of 195 of them in one
round, 192 of them partition west inputs. None stayed under the margin. The hand-off
constraints and sign-off carry no such derate. A receiving team that times the tile on
the views should keep that margin, or time flat.

Open items
----------

Both levels are handed over from the release build's routed databases while these stay
open:

.. list-table::
   :header-rows: 1
   :widths: 24 56 20

   * - Item
     - Figure
     - Run
   * - static IR drop at the tile in sign-off (ir, open as a fault of the tool)
     - 2.388% on VDD at ``u_part3`` and 3.4457% on VSS at ``u_part0`` (limit 1.5%),
       with each partition at 51.67 mW. Both worst points lie at x = 108.864 um, the
       middle of the partitions' 201.7 um M6 straps. The solver joins each partition's
       whole current there, so the straps' own resistance, which the partition's own
       run signs off, is charged to the top. ``scripts/tile_ir.tcl``, which spreads
       that current over the straps' crossings with the top's M7, stands in and passes
       (0.936% on VDD and 1.040% on VSS at the top's cells, 0.377% and 1.023% at the
       crossings). Trial grids stronger at those middles were not run on this build.
       On release 1.0's tile, whose grid came from the same grid script, they read at
       best 1.497% on VDD and 1.811% on VSS in the solver's model within the kit's
       rules, so the grid is as built.
     - release tile sign-off, release own checks. The trial grids ran on release 1.0's
       tile (the second machine's build of commit 1afc754), not on this build.
   * - clock trunks off their layers (rules report)
     - Partition: 60 of 318 trunk nets, 40.20 um off M5 and M6, worst 2.92 um
       (``clknet_0_u_ntf_unit.u_entries.g_entry[23].result_clock``), 3 of them feeding
       clock gates. Tile: 25 of 159 nets, 20.86 um off M6 and M7, worst 3.50 um
       (``clknet_0_u_fifo.g_entry[11].clk_entry``), none of them feeding clock gates.
     - release own checks
   * - ``make signoff`` on the release build
     - The run took 2,420 s and ended ``11 passed, 1 failed``. The failed step is
       own-rules.
     - release build

Rebuilding the views
--------------------

Both levels and every hand-off view are built from a clean checkout with the installed
tools (OpenROAD, Yosys with read_slang, Verilator, Icarus Verilog, KLayout, Python
3.11, the ``signoff`` command) and the ASAP7 platform in
``$FLOW_HOME/platforms/asap7``. Make ``build`` a link to a folder outside the checkout
to keep the stages between checkouts. Stages run on 12 threads and are redone only
when the content of their inputs changes.

``make partition-route partition-abstract tile-route`` builds both levels to GDS, and
``make handoff`` then writes the views into ``build/handoff``. Each level gets its GDS
(the tile's with the four partitions merged), netlist, LEF, rules report and the SPEF
of each extraction corner. The partition also gets its Liberty view at each corner, and
the tile has none. The constraints are 12 plain SDC files, one per level, mode and
corner. A manifest lists every file with its SHA-256 (39 files in the release build).

Shift-mode timing in OpenSTA needs the kit's sequential libraries without the condition
on each clock gate's CLK to GCLK arcs. OpenSTA disables those arcs while ``scan_en`` is
held at 1, so every gated clock would stop at its gate in ``shift``, whereas sign-off
times without the condition. ``scripts/handoff_liberty.sh`` writes these copies into
``build/handoff/kit``, and every plain SDC must be read with them.

``make signoff`` rebuilds both levels from RTL to GDS, the ECO stages included, writes
the views, runs the whole sign-off run of the partition and then of the tile, and runs
the project's own checks: plain SDC against sign-off's slack, rules report,
implementation targets, flat timing, scan shift of both levels, scan port proof, the
tile's own drop check and the four-state reset simulation. It ends with a line
``N passed, N failed`` and its time. In the release build it took 2,420 s, 81 s of them
for the views, because ``make tile-route`` had already built every stage. The build
stages themselves were not timed. The tile is signed off by a run that ends with
``SIGNOFF PASS`` at every level and passes those checks.
