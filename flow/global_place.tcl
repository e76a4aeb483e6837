# Global placement, timing driven, with port buffers and stitched chains
source flow/kit.tcl

open_stage $build_dir/stitched.odb
source flow/rules.tcl

# Every port that switches gets a buffer at the boundary
buffer_ports -inputs -outputs -buffer_cell BUFx4_ASAP7_75t_L

global_placement -timing_driven -routability_driven -density 0.60
global_connect

estimate_parasitics -placement
report_worst_slack -max
report_tns
save_stage gplace
