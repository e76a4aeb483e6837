# Detailed placement and the placed design's reports
source flow/kit.tcl

open_stage $build_dir/repair.odb
source flow/rules.tcl

detailed_placement

# Legalization moves a few drivers past their slew limit; those are mended and the new
# buffers legalized. optimize_mirroring is left out: the installed detailed placer's
# mirroring does not repeat from one run to the next on the same database.
estimate_parasitics -placement
repair_design
detailed_placement
check_placement -verbose
global_connect
check_power_grid -net VDD
check_power_grid -net VSS

estimate_parasitics -placement
set reports $build_dir/reports
file mkdir $reports
report_checks -path_delay max -group_path_count 10 -format full_clock_expanded > $reports/placed_setup.rpt
report_checks -path_delay min -group_path_count 10 > $reports/placed_hold.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/placed_electrical.rpt
report_worst_slack -max
report_worst_slack -min
report_tns
report_design_area
save_stage placed
