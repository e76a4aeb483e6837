# Global routing, timing repair on its parasitics, antenna repair
source flow/kit.tcl

set ::clock_tree_built 1
open_stage $build_dir/cts.odb
source flow/rules.tcl
set max_wire_length [expr {$level eq "tile" ? {-max_wire_length 120} : {}}]
# At the tile 13 nets of 76 to 95 um from small drivers met the 320 ps slew limit on
# global-route parasitics and reached 394 ps once routed (third pass), so the tile's
# electrical repair here works to a limit 25% lower
set slew_margin [expr {$level eq "tile" ? {-slew_margin 25} : {}}]

set reports $build_dir/reports
file mkdir $reports

# Clock nets first and on their trunk layers (set_wire_models). Capacity kept back for the
# detailed router, in the partition most on M2 and M3: with a flat 0.2 its M2 carried 42%
# of its tracks beside the cells' pins, and detailed routing took almost three hours. The
# tile's logic is confined to the strip: with the same settings its global route had not
# ended after 35 minutes, and with a flat 0.2 it had no overflow after one minute.
set_global_routing_layer_adjustment [join $signal_layers -] 0.2
if {$level eq "partition"} {
  set_global_routing_layer_adjustment M2 0.6
  set_global_routing_layer_adjustment M3 0.4
}
set_macro_extension 2
global_route -congestion_iterations 100 -congestion_report_file $reports/groute_congestion.rpt \
  -verbose

estimate_parasitics -global_routing
report_worst_slack -max
report_worst_slack -min

# At the tile hold repair may not break setup (cts.tcl)
set hold_options [expr {$level eq "tile" ? {} : {-allow_setup_violations}}]
# Repair on global-route parasitics; the router follows the moved and new cells. The
# rerouted clock nets move arrivals by up to 25 ps, so a second round repairs what the
# first one's routes left.
# The incremental router can stop a repair with GRT-0228 (an edge's usage read 65535,
# below zero, in the tile's first round of the seventh pass). What the repair did until
# then stays, the round goes on, and the nets are routed again from scratch where the
# incremental session cannot be closed.
for {set round 1} {$round <= 2} {incr round} {
  global_route -start_incremental
  if {[catch {
    repair_design {*}$max_wire_length {*}$slew_margin
    repair_timing -setup -repair_tns 100
  } message]} {
    puts "Repair round $round stopped: $message"
  }
  # Hold repair can run out of buffers where the tree is badly skewed (RSZ-0060). The
  # stage then goes on with what was inserted, and the reports show what is left.
  if {[catch {repair_timing -hold -hold_margin 8 {*}$hold_options -max_buffer_percent 40} message]} {
    puts "Hold repair stopped: $message"
  }
  detailed_placement
  if {[catch {global_route -end_incremental -congestion_report_file $reports/groute_congestion_final.rpt} message]} {
    puts "Incremental global route of round $round stopped: $message; routing all nets again"
    global_route -congestion_iterations 100 -congestion_report_file $reports/groute_congestion_final.rpt
  }
  estimate_parasitics -global_routing
  report_worst_slack -max
  report_worst_slack -min
}

# Antennas: diodes where a long net's gate area calls for them
repair_antennas -iterations 5 -ratio_margin 20
check_placement -verbose
global_connect

estimate_parasitics -global_routing
report_checks -path_delay max -group_path_count 10 -format full_clock_expanded > $reports/groute_setup.rpt
report_checks -path_delay min -group_path_count 10 -format full_clock_expanded > $reports/groute_hold.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/groute_electrical.rpt
report_worst_slack -max
report_worst_slack -min
report_tns
report_design_area
write_guides $build_dir/groute.guide
save_stage groute
