# Nets in the last routing markers of the hold ECO, routed again
source flow/kit.tcl

set ::clock_tree_built 1
open_stage $build_dir/eco_hold.odb
source flow/rules.tcl
source flow/route_check.tcl
set block [ord::get_db_block]
set reports $build_dir/reports

# Signal nets named in the router's markers
proc marker_nets {path} {
  global block
  set names {}
  # A stage with nothing to repair writes no report
  if {![file exists $path]} {
    return $names
  }
  set file [open $path]
  foreach line [split [read $file] \n] {
    if {![regexp {^\s*srcs:\s*(.*)$} $line -> sources]} {
      continue
    }
    foreach source $sources {
      regsub {^net:} $source {} name
      set net [$block findNet $name]
      if {$net ne "NULL" && ![$net isSpecial] && $name ni $names} {
        lappend names $name
      }
    }
  }
  close $file
  return $names
}

set markers $reports/eco_hold_drc.rpt
set names [marker_nets $markers]
if {![llength $names]} {
  puts "ECO clean: no marker, the routed database is kept as it is"
  require_routed eco_clean
  save_stage eco_clean
  exit
}

# The router joins a net again only along its guides, and the ECO's database keeps guides
# only for the nets that its incremental global route touched. The global router leaves
# every net that has wire alone, so each round takes the wires away first and then routes
# the nets without guides globally, with the ECO's settings.
set_global_routing_layer_adjustment [join $signal_layers -] 0.2
set_macro_extension 2

# Up to three rounds: the wires of every net in a marker go, and the router joins them
# again on their guides
for {set round 1} {$round <= 3 && [llength $names]} {incr round} {
  puts "ECO clean, round $round: [llength $names] nets routed again"
  set nets [lmap name $names { $block findNet $name }]
  foreach net $nets {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
  }
  set unguided [unguided_nets $nets]
  if {[llength $unguided]} {
    puts "ECO clean: [llength $unguided] of the [llength $nets] nets have no guides"
    global_route -congestion_iterations 100 -allow_congestion \
      -congestion_report_file $reports/eco_clean_congestion_$round.rpt
    set unguided [unguided_nets $nets]
    if {[llength $unguided]} {
      error "ECO clean: the global router gave no guide to [llength $unguided] nets:\
        [lrange $unguided 0 9]"
    }
  }
  set markers $reports/eco_clean_drc_$round.rpt
  detailed_route -output_drc $markers -verbose 1
  set names [marker_nets $markers]
}
set file [open $markers]
puts "ECO clean: [regexp -all {violation type} [read $file]] routing violations"
close $file
require_routed eco_clean
global_connect
save_stage eco_clean
