Placement of both levels
========================

Both levels were taken through global placement, repair and detailed placement with
scan flops, clock gates, 5% derates and 28 ps of setup uncertainty, on the floorplan of
the specification (Floorplan). The clocks are still ideal.

Partition
---------

The first run at NUM_QUEUES = 16 missed by 20 ps (TNS -76 ps) with 37,704 cells. At
NUM_QUEUES = 8 the partition has 33,242 cells after synthesis and 33,168 after
placement (8,639 flops), on a 203.904 x 77.760 um die at 52.6% utilization at the
floorplan. Timing-driven global placement ended at +8.22 ps, and repair and
legalization left +6.45 ps with no violating endpoint:

::

  Total cells:                   33168
  max displacement           18.4 u
  delta HPWL                    3 %
  worst slack max 6.45
  worst slack min -2.74
  tns max 0.00

The worst setup path runs from ``cn_grant`` into the entries' busy map, and the worst
hold path is the read address of sketch row 2 at its macro, which hold repair after
the clock tree must cover. SLVT cells are 5.3% of all cells. 13,334 cells with five or
more signal pins carry one site of padding each side.

Routability-driven placement was tried once: it moved the estimated top 0.5%
congestion only from 1.21 to 1.19 (2.78% of the tiles overflowed in that estimate)
and cost about 20 minutes, so it stays off until global routing shows a need.

Tile
----

The tile is 247.104 x 347.760 um (aspect 1.407) with 8.64 um channels and a 36.3 um
strip. Timing-driven global placement stops on the 5,300 loads of ``scan_en`` (the
resizer reports RSZ-2008), so the tile is placed by wire length, which is why global
placement reads -27.6 ns before buffering, and is repaired afterwards:

::

  worst slack max -3.11
  worst slack min 5.78
  tns max -3.11
  Design area 68063 um^2 80% utilization.

The remaining -3.11 ps is within the 5% of the period (47 ps) allowed at this stage.
966 of the 3,861 M7 tracks are reserved, and no supply shape lies on one.

Not run
-------

Clock trees, global and detailed routing, parasitic extraction and the whole
sign-off run. The partition's timing views used by the tile come from the placed
database with ideal clocks, so the tile's figures above are estimates.
