# Detailed routing, with antenna repair and a second routing pass where diodes went in
source flow/kit.tcl

set ::clock_tree_built 1
open_stage $build_dir/groute.odb

set reports $build_dir/reports
file mkdir $reports

# The global router treats the clock layer range as a preference and leaves stretches of
# the clock trunks on lower layers where the trunk layers are full; their guides are
# lifted onto the trunk layers, where the rules report wants the trunks
source flow/trunk_guides.tcl

# Layers as set for the global router (set_wire_models)
set route_options [list -verbose 1]
detailed_route -output_drc $reports/droute_drc.rpt {*}$route_options

# Diodes where the routed wires break the antenna rule, then the router again
for {set round 1} {$round <= 2} {incr round} {
  if {![repair_antennas -iterations 1 -ratio_margin 10]} {
    break
  }
  puts "Routing: antenna repair round $round added diodes, routing again"
  detailed_route -output_drc $reports/droute_drc_$round.rpt {*}$route_options
}
check_antennas -report_file $reports/droute_antennas.rpt
global_connect

save_stage routed
