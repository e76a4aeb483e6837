Own checks on bad inputs
========================

Each check that the project writes was run once on a bad input made for the purpose,
in a scratch folder, and failed there. The inputs were never committed.

=============================  ==============================================  =============================================
Check                          Bad input                                       Result
=============================  ==============================================  =============================================
scripts/fourstate_reset.sh     reset removed from ``ntf_valid`` in a copy of   ``UNKNOWN core edge 3 ntf_valid`` ...
                               jcp_frame_fifo.sv                               ``FOURSTATE FAIL: 60 unknown output samples``,
                                                                               exit 1
scripts/fourstate_reset.sh     reset removed from the stage valid of a copy    ``UNKNOWN core edge 5 desc_out_valid[0]``,
                               of jcp_desc_stage.sv                            20 samples, exit 1
scripts/fourstate_reset.sh     reset removed from the ring node's stage valid  ``UNKNOWN ring edge 3 ring_out_valid``,
                                                                               9 samples, exit 1
scripts/check_floorplan.py     a sketch macro turned to R0,                    exit 1 with six failures: rows in the halo,
                               ``desc_in_data[0]`` moved to the east edge,     orientation, pin side, chain 0 open, 305 flops
                               one scan link cut in a copy of the placed       on no chain, chain imbalance
                               partition
flow/checks.tcl                a ``get_ports`` on a missing port               fails (STA-0366, STA-0473)
flow/checks.tcl                outputs without an output delay                 fails on 105 unconstrained endpoints
flow/route_check.tcl           the seventh pass's routed tile (final.odb of    ``ROUTE FAIL (final): 3 nets with two or more
                               the release build, commit dc8d105), which has   pins have no wire: _05458_ _06137_ net2839``,
                               three nets without wire                         an error, so the stage stops
scripts/flat_timing.tcl        the fast corner's port reference file of the    ``corner fast: FAIL, unparsed line in
                               ninth pass's rebuilt tile with the clk_core     build/flat/fast_reference.txt: clk_core``,
                               line cut to the clock's name                    exit 1
tb/jcp_tile_tb.sv              latency 11, a data bit flipped, reset one       each run ends in ``BENCH FAIL``
                               stage early, hop count not decremented, a beat
                               changing while stalled, a hang, vector files
                               too short or too long
=============================  ==============================================  =============================================
