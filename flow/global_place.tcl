# Global placement, timing driven, with port buffers and stitched chains
source flow/kit.tcl

open_stage $build_dir/stitched.odb
source flow/rules.tcl

# Every port that switches gets a buffer at the boundary
buffer_ports -inputs -outputs -buffer_cell BUFx4_ASAP7_75t_L

# Routability-driven placement took 20 minutes on the partition, mostly on one thread,
# and moved its estimated top 0.5% congestion only from 1.21 to 1.19, so it stays off.
# At the tile, the resizer inside timing-driven placement stops on the scan enable's
# 5,300 loads (RSZ-2008, wire step options empty), so the tile is placed by wire length
# and repaired afterwards. TIMING_DRIVEN=0 does the same for the partition.
set placement_options {-density 0.60}
if {$level eq "partition" && $::env(TIMING_DRIVEN)} {
  lappend placement_options -timing_driven
}
global_placement {*}$placement_options
global_connect

estimate_parasitics -placement
report_worst_slack -max
report_tns
save_stage gplace
