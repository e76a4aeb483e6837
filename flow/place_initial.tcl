# First global placement, to give the scan chains their order
source flow/kit.tcl

open_stage $build_dir/scan.odb
source flow/rules.tcl
global_connect

global_placement -density 0.60

save_stage place_initial
