Own scripts on the placed databases
===================================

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
