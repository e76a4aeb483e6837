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

# Trunks first, alone on the die
# The router routes only nets that have guides, so every other net's guides are kept
# aside while the trunks go in, and put back for the second run, which routes around the
# trunks' wires. Routed among finished signal wiring, trunks took M4 jogs where the trunk
# layers were full.
set trunk_ids [dict create]
foreach net $trunks {
  dict set trunk_ids [$net getId] 1
}
set held_guides [dict create]
foreach net [$block getNets] {
  if {[dict exists $trunk_ids [$net getId]]} {
    continue
  }
  set guides {}
  foreach guide [$net getGuides] {
    lappend guides [list [$guide getLayer] [$guide getViaLayer] [[$guide getBox] xMin] \
      [[$guide getBox] yMin] [[$guide getBox] xMax] [[$guide getBox] yMax] \
      [$guide isCongested] [$guide isConnectedToTerm]]
  }
  if {[llength $guides]} {
    dict set held_guides [$net getId] $guides
    $net clearGuides
  }
}
puts "Routing: [llength $trunks] trunk nets first, guides of [dict size $held_guides] nets held"
detailed_route -output_drc $reports/droute_trunks_drc.rpt {*}$route_options
foreach net $trunks {
  if {[$net getWire] eq "NULL"} {
    error "trunk net [$net getName] has no wire after the trunk route"
  }
}

dict for {id guides} $held_guides {
  set net [odb::dbNet_getNet $block $id]
  foreach guide $guides {
    lassign $guide layer via_layer x_low y_low x_high y_high congested on_term
    set new [odb::dbGuide_create $net $layer $via_layer [odb::new_Rect $x_low $y_low $x_high $y_high] $congested]
    $new setIsConnectedToTerm $on_term
  }
}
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
