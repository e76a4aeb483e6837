# Filler and decoupling cells, extraction, and the level's netlist, DEF and SPEF
source flow/kit.tcl

set ::clock_tree_built 1
open_stage $build_dir/eco_clean.odb
source flow/route_check.tcl
require_routed final

# Decoupling cells first, then fillers down to half a site, in each Vt flavour so that
# every gap gets the implant of its neighbours
set fillers {}
foreach vt $vt_flavours {
  foreach cell {DECAPx10 DECAPx6 DECAPx4 DECAPx2 DECAPx1 FILLER FILLERxp5} {
    lappend fillers ${cell}_ASAP7_75t_$vt
  }
}
filler_placement $fillers
global_connect
check_placement -verbose

# Netlist without the physical-only cells, DEF and database, all written before
# extraction, which drops the router's patch wires
set physical {}
foreach inst [[ord::get_db_block] getInsts] {
  set name [[$inst getMaster] getName]
  if {[string match FILLER* $name] || [string match DECAP* $name] || [string match TAPCELL* $name]} {
    lappend physical $name
  }
}
write_verilog -remove_cells [lsort -unique $physical] $build_dir/final.v
write_def $build_dir/final.def
save_stage final

# Parasitics from the kit's extraction rules (one set for every corner)
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $build_dir/final.spef
read_spef $build_dir/final.spef

set reports $build_dir/reports
file mkdir $reports
report_checks -path_delay max -group_path_count 10 -format full_clock_expanded > $reports/final_setup.rpt
report_checks -path_delay min -group_path_count 10 -format full_clock_expanded > $reports/final_hold.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/final_electrical.rpt
report_clock_skew > $reports/final_skew.rpt
report_worst_slack -max
report_worst_slack -min
report_tns
report_design_area
