Release 1.1 clock distribution
==============================

Release 1.1 takes clk_core in at the middle of the tile's east edge and drives the four
partitions from a buffered trunk along the strip, with the top's registers on one padded
tap at the root. This record covers the runs that shaped it. The release 1.0 figures that
it is compared with are in the record Release 1.0 clock distribution, hold cells and
power.

Clock trunks, fourth attempt
----------------------------

The three earlier attempts (routing record, clock trunks, third attempt) changed the trunks' route
guides or routed them again after the signal nets. This one changed their placement and
the order of routing, on the partition, whose pieces gather over the notification
entries:

- After the tree, every buffer and clock gate on a trunk net was moved along its row, by
  at most ten sites, until each of its trunk pins stood at least 0.1 um clear of the M5
  straps, and was then held FIRM so that later legalization moved its neighbours. Of 1,210
  such cells, 154 moved and 35 could not be held because a moved cell overlapped another.
- In the routed stage the trunk nets were routed alone, with every other net's guides
  held back, and then the signal nets were routed around them.

The run used the release 1.0 partition through detailed placement, at commit e39efd0
(12 threads). scripts/trunk_pieces.py lists every piece off the trunk layers beyond the
rules report's 1 um reach from a pin, with its layer and its distance to the nearest pin:

==========================================  =================  ===============  =============
Partition                                   Trunk nets off     Length off       Pieces (M4)
                                            M5 and M6          M5 and M6
==========================================  =================  ===============  =============
Release 1.0 routed                          60 of 318          40.20 um         103 (99)
Trunks alone, on an empty die               not counted        53.32 um         111 (104)
Trunks first, then the signal nets          59 of 318          66.97 um         121 (110)
==========================================  =================  ===============  =============

With no signal wire on the die at all, the router still put 53 um of the trunks on M4.
The longest piece is an 11.78 um M4 run of delaynet_1_clk_core between two clock gates
at the same height, beside its M6 guide. The router prices a horizontal step on M4 at
two via levels fewer at each end than the same step on M6, and leaves the guide for it,
so the pieces come from its cost model and not from crowding or from the straps. Routing
the signal nets afterwards ripped up and rerouted some trunks again and added 10 pieces and 13.65 um.

A route of the trunks alone with the routing layers limited to M5 and M6 (via stacks
only below them) stopped with ``[ERROR DRT-0255] Maze Route cannot find path`` on 121
nets, whose pins have no legal straight stack within their reach.

Both changes were taken out of the flow again (commit after e39efd0), so the partition
is release 1.0's. The rule stays on signoff/pending with release 1.0's figures and this
cause.

The tile's tree
---------------

clk_core now enters on the east edge at y = 174.96 um, in the channel between u_part1 and
u_part2. flow/clock_tile.tcl keeps its structure from release 1.0. The partitions leave
the tree builder's tree and get a feed of their own: a BUFx12f beside each partition
pin, one between u_part0 and u_part1 and one between u_part2 and u_part3, and the feed's
root 2 um east of the partitions at the port's height, with BUFx12f repeaters at most
40 um apart on every net of it (two over the 86.4 um to each half, one over the 43.2 um
to each pin). Every partition pin lies about 166 um of wire from the port. The top's own
tree hangs on the port's net through one chain of pads, so every top-to-top path keeps
its common clock path below that tap.

The pads now aim at the partition's latest west port register rather than at the view's
insertion delay. The partition's abstract writes, beside each corner's view, the clock
arrival below its pin at the 356 west port registers and at all 8,644 registers, with
the pin driven by the feed's BUFx12f (its own delay taken off). For release 1.0's
partition these tables read:

==============================  =========  =========  =========
Below the partition's pin        SS (ps)    TT (ps)    FF (ps)
==============================  =========  =========  =========
West port registers, mean        274.52     212.04     175.85
West port registers, latest      284.09     220.46     183.34
All registers, mean              296.23     224.93     184.63
==============================  =========  =========  =========

Reading the table first changed the written Liberty arcs by up to 9 ps, so the views are
written before it, and they are then byte for byte release 1.0's.

Trial builds of the tile on release 1.0's partition, at the clock-tree stage (placement
parasitics) and at global route, 12 threads:

==========================================  =====================  =====================
Figure                                      LVT tree and pads      SLVT tree and pads
==========================================  =====================  =====================
top tree before the pads, SS / FF            311.8 / 179.9 ps       277.0 / 169.7 ps
pads                                         6                      9
top against the partitions' target, SS       +6.0 ps                +8.7 ps
the same at FF                               -18.9 ps               +5.4 ps
hold buffers at the tree stage (RSZ-0032)    1,047                  447
hold buffers at global route (RSZ-0032)      445                    364
setup / hold at global route (flow)          +0.73 / +8.03 ps       -0.18 / +4.82 ps
==========================================  =====================  =====================

The counts are the hold repair's own messages (RSZ-0032), which stay below the buffers
that it leaves. In the databases the SLVT trial holds 958 hold buffers after the tree
stage and 1,322 after global route, against 847 and 1,258 in release 1.0.

The LVT tree scaled by 1.73 from FF to SS, where the partitions' clock (pin and west
registers) scales by 1.61, so a top padded to meet them at SS ran 19 ps early at FF, and
every west input needed that much more hold delay. The kit's SLVT BUFx4 scales by 1.60
and its LVT one by 1.70 (Liberty, 2 fF and 10 ps input slew), so the top's own tree and
its pads are now SLVT (commit 793229b). The feed to the partitions stays LVT. The top's
SLVT cells are 12.3% of its cells (limit 25%).

The SLVT trial was routed through the flow at commit 793229b (the partition views of
release 1.0, and the tables above) and timed as sign-off times it. Its hold ECO, with
release 1.0's derate of 7% on the partition view's hold checks, found one endpoint under
its 4 ps margin in the sign-off views and put in one buffer, where release 1.0's found
1,416 and put in or resized 2,626 cells.

===============================================  ================  ================
Routed tile (sign-off's SPEF), clk_core           Release 1.0       SLVT trial
===============================================  ================  ================
partition pins, late arrival SS / TT / FF         343.9 / 260.2 /   200.9 / 149.5 /
                                                  212.1 ps          120.3 ps
top port registers, late mean SS                  646.4 ps          485.2 ps
all top registers, sign-off's mean SS / TT / FF   606.9 / 448.4 /   457.6 / 348.1 /
                                                  356.4 ps          287.9 ps
hold ECO cells                                    2,626             1
top cells (routed)                                21,427            18,847
clock trunks off M6 and M7                        34 of 160 nets,   29 of 156 nets,
                                                  26.44 um          21.70 um
sign-off setup / hold                             +3.12 / +4.32 ps  +3.82 / +4.91 ps
flat timing, SS setup / FF hold                   +3.1 / +3.3 ps    +3.8 / +3.9 ps
===============================================  ================  ================

The trial's sign-off run counted the partitions at no power, because the partition's
report in its build folder came from another folder, so its power, drop and levels
figures do not count. The worst paths of its sign-off views, by kind (scripts/
clock_paths.tcl, clk_core only):

==================  ====================  ===================  ===================
Kind                SS setup (ps)         FF hold (ps)         Clock credit (ps)
==================  ====================  ===================  ===================
top to top          +3.82                 +4.91                47.28 SS, 26.60 FF
top to partition    +150.59               +47.22               0
partition to top    +181.45               +5.46                0
==================  ====================  ===================  ===================

The top's worst setup path (u_builder.source[8] to u_builder.room_used[1]) keeps 47 ps
of clock reconvergence credit, since both registers hang below the one tap. Paths
between the top and a partition share only the port's net, get no credit and are timed
with both clock paths derated, and they keep over 45 ps in every case.

The partition view's hold gap was then measured on this trial (`make tile-hold-gap`,
after flat timing and the tile's sign-off run). The view reads above flat timing on
1,555 of the 1,592 timed inputs without a derate. With 7% it stays above on 12 inputs,
by up to 1.44 ps (u_part3/hdr_in_first, u_part3/hdr_in_valid, both u_part1 and u_part2
header controls, rst_core_n and cn_grant). A derate of 1.0840 brings all of them to flat
timing or below, so the hold ECO's derate is now 1.085 (commit d12a9bf). With it the
trial's ECO put in four buffers, on u_part3's hdr_in_data[4], [7], [8] and [30], and left
no endpoint under its margin.

Release 1.1
-----------

The release build of commit d12a9bf (the record Release 1.1 verdicts) repeats the SLVT
trial's tile: the clock-tree stage's database is byte for byte the trial's, and the final
DEF is the same. Its figures, from sign-off's report and the own scripts on that build:

=================================================  ================  ================
Figure                                             Release 1.0       Release 1.1
=================================================  ================  ================
clock_arrival_clk_core SS / TT / FF (sign-off)     606.9 / 448.4 /   457.6 / 348.1 /
                                                   356.4 ps          287.9 ps
top port registers, midpoint mean SS               605.3 ps          453.9 ps
partition pins, late SS                            343.9 ps          200.9 ps
port skew clk_core SS / TT / FF                    27.1 / 31.6 /     34.8 / 39.2 /
                                                   33.6 ps           43.2 ps
worst register clock slew, TT                      50.7 ps           59.4 ps
hold ECO cells                                     2,626             4
hold buffers in the top                            3,880             1,326
top cells                                          21,427            18,850
clock_power_mw top / partition                     1.770 / 3.677     2.048 / 3.677
power_mw tile                                      225.19            225.18
derated view above flat (make tile-hold-gap)       11 inputs, 1.54   0 inputs
                                                   ps (7%)           (8.5%)
own drop check, top's cells VDD / VSS              1.028 / 1.190%    1.127 / 1.288%
=================================================  ================  ================

Port skew, clock slew and the own drop check are worse than in release 1.0 and stay
within their limits (47.15 ps, 60 ps and 1.5%). The worst clock slew is at
cfg_wdata[15], a top register far from its SLVT leaf buffer, and the worst drop now sits
at the feed buffer beside u_part3's pin. Neither was worked on in this release.
