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
