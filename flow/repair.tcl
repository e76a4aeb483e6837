# Electrical and setup repair on the global placement
source flow/kit.tcl

open_stage $build_dir/gplace.odb
source flow/rules.tcl

# One tie cell per load, next to it, in place of the single tie that synthesis left
repair_tie_fanout TIELOx1_ASAP7_75t_L/L
repair_tie_fanout TIEHIx1_ASAP7_75t_L/H

estimate_parasitics -placement
repair_design
repair_timing -setup -repair_tns 100
global_connect

report_worst_slack -max
report_tns
save_stage repair
