Release 1.0 clock distribution, hold cells and power
====================================================

These are the release 1.0 figures that a later change to the clock distribution will be
compared with. We built release 1.0 again from an empty build folder in a second clone
at commit e1afb4c, whose design, constraint and flow files are those of commit 479f50f
(between the two commits only documents, records, the sign-off pending list, test
vectors and scripts outside the flow changed). The databases came out byte for byte those
of the release build, with the SHA-256 sums that the record Repeatability of the build
lists for the ninth pass (partition final.odb a3b0e3a5, tile eco_vt.odb a7fccdfe,
eco_hold.odb c053c1c9 and final.odb 9f1e3acb, first eight digits).

Database and report paths in the text are relative to the build folder, and the
commands run from the clone's root. Every figure is measured on the routed databases
partition/final.odb and tile/final.odb, and the hold cells also on tile/eco_vt.odb,
tile/eco_hold.odb and tile/eco_clean.odb.

How the figures were made
-------------------------

Power came from the sign-off command, a partial run of each level into a folder of its
own, from the clone's root:

::

    signoff run signoff/partition.toml --only power,lvs,parasitics \
      --out build/measure/power_partition -j 3
    signoff run signoff/tile.toml --only power,parasitics --out build/measure/power_tile -j 3

The tile's power check counts each partition at the power of the partition's own run,
which it finds by the partition GDS among that run's inputs. The power check alone does
not read the GDS, so the partition's run includes lvs (59 s). The tile run's note shows
that it was found: ``each jcp_partition counts with the 51.67 mW of its own run``. The
parasitics check writes sign-off's extracted SPEF of every corner
(measure/power_LEVEL/parasitics/SS.spef, TT.spef and FF.spef). ASAP7 has one set of
extraction rules, so the three files of a level are the same.

The clock figures came from scripts/clock_report.tcl, and the cell counts from
scripts/hold_cells.py, both run from the clone's root:

::

    CLOCK_LEVEL=partition CLOCK_SPEF_DIR=build/measure/power_partition/parasitics \
      CLOCK_TSV=build/measure/clock_partition.tsv \
      openroad -exit -no_init -no_splash -threads 3 scripts/clock_report.tcl
    CLOCK_LEVEL=tile CLOCK_SPEF_DIR=build/measure/power_tile/parasitics \
      CLOCK_TSV=build/measure/clock_tile.tsv \
      openroad -exit -no_init -no_splash -threads 3 scripts/clock_report.tcl
    HOLD_CELLS_DIR=build/tile openroad -python -exit -no_splash scripts/hold_cells.py

The clock report opens one session a corner, as sign-off does. Each reads the flow's
libraries of that corner (at the tile with the partition's timing view of the same
corner), the final database, sign-off's SPEF and the level's SDC in functional mode, with
propagated clocks, 5% derates each way and on-chip variation. A figure is the late
arrival of clk_core's rising edge at a clock pin. Flip-flops count as registers, while
SRAMs, clock gates and the partition views do not. Port registers are the ends of timed
paths from the inputs (clock ports aside) and the starts of paths to the outputs, which is
the set that sign-off's clocks check holds to the mean (279 at the top and 830 in the
partition, the same counts as sign-off). The top's partition-input launch registers are
the flip-flops whose outputs reach a partition input through logic alone. At a partition's
clk_core pin the timer leaves the view's own insertion delay out, so that figure is the
top's feed alone.

Clock insertion delay
---------------------

Late arrival of clk_core's rising edge in ps, mean and worst of each group:

=====================================  =========  ===========  ===========  ===========
Group                                  Registers  SS           TT           FF
=====================================  =========  ===========  ===========  ===========
Top port registers                     279        646.4/675.9  477.6/511.3  379.7/415.1
Top registers into partition inputs    188        652.0/676.1  487.6/511.4  391.9/415.1
All top registers                      5,127      648.5/676.4  478.2/511.7  379.5/415.4
Partition clk_core pins (u_part0..3)   4 pins     343.9/346.5  260.2/262.3  212.1/214.1
Partition port registers               830        306.7/336.4  229.8/250.4  187.1/202.7
All partition registers                8,639      322.4/362.6  239.7/267.4  194.2/217.9
=====================================  =========  ===========  ===========  ===========

================  ========  ========  ========
Partition pin     SS (ps)   TT (ps)   FF (ps)
================  ========  ========  ========
u_part0/clk_core  346.5     262.3     214.1
u_part1/clk_core  344.6     260.9     212.9
u_part2/clk_core  342.1     258.5     210.3
u_part3/clk_core  342.5     259.2     211.1
================  ========  ========  ========

The latest top port register is u_fifo.count[1] at every corner, and the latest launch
register is cfg_wdata[79]. In the partition the latest port register is
u_regs.access_addr[9], and the latest register of all is g_row[2].u_row.select3[1] at
SS and u_ntf_unit.u_entries.entry_length[198] at TT and FF.

The 606.9, 448.4 and 356.4 ps quoted for the top's port registers are sign-off's
clock_arrival_clk_core figures. Sign-off takes the mean over all top registers of each
register's midpoint between early and late arrival, and the script prints the same three
numbers on that definition. Our late mean at the port registers is 39.5, 29.2 and 23.3 ps
higher. The difference is one of definition. The late arrival lies half the
early-to-late spread above the midpoint (41.1, 29.6 and 23.1 ps at the port registers).
On the midpoint definition the port registers read 605.3, 448.0 and 356.6 ps, within
1.6 ps of the mean over all registers. The partition's midpoint means, 298.9, 222.9 and
181.0 ps, also equal the partition's figures in release 1.0's sign-off run.

Hold ECO cells
--------------

scripts/hold_cells.py compares the instances of eco_vt.odb and eco_hold.odb. It follows
each new or resized cell's output forward, through buffers and then logic, to the
partition pins, registers, SRAMs or ports that it reaches, and its input backward the
same way. A cell is grouped by the partition pin that it feeds or the west port behind it,
then by a partition output behind it, and otherwise as top-to-top where both ends are
top registers, SRAMs or ports.

===========================  =====  =======
Input group                  New    Resized
===========================  =====  =======
West descriptor inputs       711    0
West header inputs           1,901  0
Top-to-partition control     0      0
Partition-to-top             0      0
Top-to-top                   14     0
Other                        0      0
Total                        2,626  0
===========================  =====  =======

This is the ECO's own count, ``ECO: 2626 cells new, resized or moved, 0 removed, 4046
nets to route again``. Of the new cells, 2,622 are the ECO's hold buffers (eco_hold_end,
1,416 BUFx2 in RVT and 1,206 in SLVT). The other four are slew repair buffers of the
same stage (three wire buffers on the hold-off SRAM's inputs and one load_slew buffer on
the fanout of the core reset register core_rst_n), all top-to-top. The ten top-to-top
hold buffers are on ntf_ready's paths into u_fifo and u_builder registers. The ECO log's
endpoint lines give the same split (711 desc_in_data, 1,901 hdr_in_data, 10 top). No
cell was removed, and eco_clean.odb has the same cells and masters as eco_hold.odb.

The top's cells
---------------

Cells of tile/final.odb, with fill, decap, taps, SRAMs and partitions left out as
scripts/check_implementation.py leaves them out:

==============  ======  ============================================================
Kind            Cells   Names
==============  ======  ============================================================
Synthesis       13,379  the synthesized netlist's (_N_, and registers with $_)
Port buffers    2,138   input (1,442) and output (696)
Clock tree      1,301   clkbuf_leaf 606, clkload 524 (the tree builder's dummy loads),
                        clkbuf 105, 20 clock gates, clkbuf_span 16, clkbuf_delay 11,
                        delaybuf 9, clkbuf_partition_feed 7, clkbuf_sram 2,
                        clkbuf_regs 1
Repair buffers  698     wire 609, load_slew 86, rebuffer 3
Hold buffers    3,880   eco_hold_end 2,622 (hold ECO), hold 1,258 (847 at the clock
                        tree stage and 411 at global route)
Tie cells       31      TIELOx1
Total           21,427  the routed count of scripts/check_implementation.py
==============  ======  ============================================================

The clock tree is every buffer, inverter and clock gate reached from clk_core (1,234
cells) and clk_ring (67) before a register, SRAM or partition clock pin. The script
fails when a cell matches no kind or the kinds do not add up to the routed count. Here
it ended ``HOLD CELLS PASS: the kinds add up to the 21427 routed cells``.

Power
-----

The power check ran on the workload run test=workload in functional mode at the TT
corner, over 3,880.25 ns. The rows are sign-off's own figures in report.json:

=========  ==============  ========  =============================
Level      clock_power_mw  power_mw  Release 1.0 recorded power_mw
=========  ==============  ========  =============================
partition  3.677           51.667    51.6668
tile       1.770           225.190   225.19
=========  ==============  ========  =============================

The tile's check item reads ``225.2 mW on the run test=workload, mode func, corner TT``
and the partition's ``51.67 mW on the run test=workload, mode func, corner TT``. The
tile counts each partition as a block at its own run's 51.67 mW, inside macro_power_mw,
so the tile's clock_power_mw is the top's clock network alone. With the partitions' own
clock networks the whole tile's clock power is 1.770 + 4 x 3.677 = 16.48 mW, a sum of
ours and not a sign-off figure.

What was not measured
---------------------

Only the functional mode was measured. Shift mode has the same tree, and sign-off's
shift figures equal its functional ones. The path from the tile's clock port to a
partition register is the pin arrival above plus the partition's own figures, which come
from separate sessions. No flat session of both levels was run for it. Port registers
follow sign-off's timed definition. In functional mode scan_en is held at 0, so the
flip-flops that it reaches only through SE are not among them, nor, at the tile, the
ones that scan_in reaches only through SI, whose setup is not timed in that mode. Power is at the typical corner alone, without glitches, and
the SRAMs' power is their Liberty estimate, as sign-off notes. Both sign-off runs were
partial (``SIGNOFF PARTIAL``), so they give no verdict and were not recorded in the run
table.