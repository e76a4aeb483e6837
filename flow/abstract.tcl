# Abstract of the partition for the tile: its LEF, and the timing view of one corner
source flow/kit.tcl

set corner $::env(CORNER)
set abstract_dir $build_dir/abstract
file mkdir $abstract_dir

# One corner a session, or the fast view takes the slow clock-to-output
read_libraries [list $corner]
if {$::env(ABSTRACT_SOURCE) eq "final"} {
  read_db $build_dir/final.odb
  set ::clock_tree_built 1
  read_sdc $::env(SDC)
  read_spef $build_dir/final.spef
} elseif {$::env(ABSTRACT_SOURCE) eq "groute"} {
  # The globally routed partition, with its built tree and global-route parasitics, lets
  # the tile start while the partition is routed in detail
  read_db $build_dir/groute.odb
  set ::clock_tree_built 1
  read_sdc $::env(SDC)
  set_wire_models
  if {![grt::have_routes]} {
    error "groute.odb holds no global routes"
  }
  estimate_parasitics -global_routing
} else {
  read_db $build_dir/placed.odb
  read_sdc $::env(SDC)
  set_wire_models
  estimate_parasitics -placement
}

write_timing_model -library_name jcp_partition_$corner -cell_name jcp_partition \
  $abstract_dir/jcp_partition_$corner.lib
if {$corner eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $abstract_dir/jcp_partition.lef
}

# Clock arrival below the pin at the west port registers and at every register, which
# the tile's tree is padded to. It is read after the views are written, since timing the
# paths first changed the written arcs by up to 9 ps. The pin is driven by the tile's feed
# buffer, whose delay is taken off again. The placed source has ideal clocks, so it
# writes none.
proc latest_rise {pin} {
  set latest ""
  set paths [[lindex [$pin vertices] 0] path_iterator rise max]
  while {[$paths has_next]} {
    set arrival [expr {[[$paths next] arrival] * 1e12}]
    if {$latest eq "" || $arrival > $latest} {
      set latest $arrival
    }
  }
  $paths finish
  return $latest
}

proc clock_pins {cells} {
  set pins {}
  foreach cell $cells {
    foreach pin [get_pins -of_objects $cell] {
      if {[get_property $pin is_clock] && [get_property $pin direction] eq "input"} {
        lappend pins $pin
      }
    }
  }
  return $pins
}

if {$::env(ABSTRACT_SOURCE) ne "placed"} {
  set_driving_cell -lib_cell BUFx12f_ASAP7_75t_L -pin Y [get_ports clk_core]
  sta::find_timing_cmd 0
  set feed [latest_rise [sta::get_port_pin [get_ports clk_core]]]
  if {$feed eq ""} {
    error "no clock arrival at the clk_core port"
  }
  set west {}
  foreach path [find_timing_paths -from [get_ports {desc_in_* hdr_in_*}] -path_delay max \
      -group_path_count 100000 -endpoint_path_count 1] {
    set cell [[$path pin] instance]
    if {$cell ne "NULL"} {
      lappend west $cell
    }
  }
  set groups [list west [clock_pins [lsort -unique $west]] all [all_registers -clock_pins -edge_triggered]]
  set table [open $abstract_dir/jcp_partition_${corner}_clock.tsv w]
  puts $table "group\tregisters\tmean_ps\tmin_ps\tmax_ps"
  foreach {group pins} $groups {
    set arrivals {}
    foreach pin $pins {
      set arrival [latest_rise $pin]
      if {$arrival eq ""} {
        error "no clock arrival at [get_full_name $pin]"
      }
      lappend arrivals [expr {$arrival - $feed}]
    }
    if {![llength $arrivals]} {
      error "no registers in group $group"
    }
    set mean [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]
    puts $table [format "%s\t%d\t%.2f\t%.2f\t%.2f" $group [llength $arrivals] $mean \
      [tcl::mathfunc::min {*}$arrivals] [tcl::mathfunc::max {*}$arrivals]]
    puts [format "Abstract: %s registers %d, clock arrival mean %.2f ps" $group [llength $arrivals] $mean]
  }
  close $table
}

