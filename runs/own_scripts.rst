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
