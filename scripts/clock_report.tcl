# clk_core insertion delay of one level's routed database at each corner, run from the
# repository root with CLOCK_LEVEL (partition or tile) and CLOCK_TSV (the table written)

set level $::env(CLOCK_LEVEL)
if {$level ni {partition tile}} {
  puts "CLOCK FAIL: CLOCK_LEVEL is '$level', not partition or tile"
  exit 1
}
set database build/$level/final.odb
if {[info exists ::env(CLOCK_DB)]} {
  set database $::env(CLOCK_DB)
}
set spef_dir build/signoff/$level/parasitics
if {[info exists ::env(CLOCK_SPEF_DIR)]} {
  set spef_dir $::env(CLOCK_SPEF_DIR)
}
set corners {slow SS typical TT fast FF}
set groups(partition) {
  port_registers "partition port registers"
  all_registers "all partition registers"
}
set groups(tile) {
  port_registers "top port registers"
  launch_registers "top registers into partition inputs"
  all_registers "all top registers"
  partition_pins "partition clk_core pins"
}

# Whole run: one session a corner, each with its own libraries and parasitics, then the
# table from their rows
if {![info exists ::env(CLOCK_CORNER)]} {
  foreach {corner code} $corners {
    set files [list $database]
    if {$spef_dir ne "global_route"} {
      lappend files $spef_dir/$code.spef
    }
    foreach file $files {
      if {![file exists $file]} {
        puts "CLOCK FAIL: no $file"
        exit 1
      }
    }
  }
  set rows {}
  foreach {corner code} $corners {
    set part $::env(CLOCK_TSV).$corner
    file delete -force $part
    set command [list openroad -exit -no_init -no_splash -threads [ord::thread_count] [info script]]
    if {[catch {exec env CLOCK_CORNER=$corner CLOCK_PART=$part {*}$command >@ stdout 2>@ stderr}]
        || ![file exists $part]} {
      puts "CLOCK FAIL: the $corner corner's session stopped"
      exit 1
    }
    set file [open $part]
    set lines [split [string trim [read $file]] \n]
    close $file
    file delete $part
    if {[lindex $lines end] ne "end"} {
      puts "CLOCK FAIL: the $corner corner's rows end without their end line"
      exit 1
    }
    lappend rows {*}[lrange $lines 0 end-1]
  }

  set out [open $::env(CLOCK_TSV).part w]
  puts $out [join {level corner group count mean_ps worst_ps worst_pin midpoint_mean_ps} \t]
  foreach row $rows {
    puts $out [join [concat $level $row] \t]
  }
  close $out
  file rename -force $::env(CLOCK_TSV).part $::env(CLOCK_TSV)

  puts ""
  puts "clk_core insertion delay at the $level, late arrival of the rising edge (ps), func mode"
  puts [format "%-38s %-6s %6s %8s %8s  %s" group corner count mean worst "worst at"]
  foreach {key label} $groups($level) {
    foreach row $rows {
      lassign [split $row \t] code group count mean worst pin
      if {$group eq $key} {
        puts [format "%-38s %-6s %6s %8s %8s  %s" $label $code $count $mean $worst $pin]
      }
    }
  }
  foreach row $rows {
    lassign [split $row \t] code group count mean worst pin
    if {[string match u_part* $group]} {
      puts [format "%-38s %-6s %6s %8s" $group $code $count $mean]
    }
  }
  # Sign-off's clock_arrival figure averages each register's early and late arrival
  puts "Mean of early and late arrival over all registers, as sign-off's clock_arrival_clk_core:"
  foreach row $rows {
    lassign [split $row \t] code group count mean worst pin midpoint
    if {$group eq "all_registers"} {
      puts [format "  %s %s ps" $code $midpoint]
    }
  }
  puts "Clock report written to $::env(CLOCK_TSV)"
  exit 0
}

# One corner, loaded as sign-off loads it: the parasitics before the SDC, then on-chip
# variation
set corner $::env(CLOCK_CORNER)
set code [dict get $corners $corner]
set ::env(LEVEL) $level
set ::env(BUILD_DIR) build/$level
set ::env(KIT_DIR) build/kit
set ::env(SDC) constraints/$level.sdc
foreach view {slow typical fast} {
  set ::env(PARTITION_LIB_[string toupper $view]) build/partition/abstract/jcp_partition_$view.lib
}
set ::env(SIGNOFF_MODE) func
source flow/kit.tcl

read_libraries [list $corner]
read_db $database
set ::clock_tree_built 1
# CLOCK_SPEF_DIR=global_route times a globally routed stage on the router's estimates
if {$spef_dir eq "global_route"} {
  read_sdc $::env(SDC)
  set_wire_models
  if {![grt::have_routes]} {
    puts "CLOCK FAIL: $database holds no global routes"
    exit 1
  }
  estimate_parasitics -global_routing
} else {
  read_spef $spef_dir/$code.spef
  read_sdc $::env(SDC)
}
sta::set_analysis_type_cmd on_chip_variation
sta::set_recovery_removal_checks_enabled 1
sta::set_gated_clk_checks_enabled 1

# Every driver with a load is annotated. The tree builder's dummy loads and the SRAMs'
# unread outputs drive nothing and stay out of the SPEF.
tee -quiet -variable annotation {report_parasitic_annotation -report_unannotated}
set unannotated {}
set block [ord::get_db_block]
foreach name [regexp -all -inline {(?n)^\s+\S+$} $annotation] {
  set name [string trim $name]
  set term [$block findITerm $name]
  if {$term eq "NULL"} {
    set term [$block findBTerm $name]
  }
  if {$term eq "NULL"} {
    lappend unannotated $name
    continue
  }
  set net [$term getNet]
  if {$net eq "NULL"} {
    continue
  }
  foreach load [$net getITerms] {
    if {[$load isInputSignal]} {
      lappend unannotated $name
      break
    }
  }
  foreach port [$net getBTerms] {
    if {[$port getIoType] eq "OUTPUT"} {
      lappend unannotated $name
      break
    }
  }
}
if {$spef_dir ne "global_route" && [llength $unannotated]} {
  puts "CLOCK FAIL: $corner: $spef_dir/$code.spef leaves [llength $unannotated] loaded drivers\
    unannotated ([lrange $unannotated 0 4])"
  exit 1
}

# Earliest (min) or latest (max) arrival of clk_core's rising edge at a pin, in ps. The
# timer leaves the partition view's own insertion delay off its clock pin, so at the tile
# only the top's tree is counted there.
proc clock_arrival {pin side} {
  set vertex [lindex [$pin vertices] 0]
  set paths [$vertex path_iterator rise $side]
  set found ""
  while {[$paths has_next]} {
    set path [$paths next]
    if {![regexp {^\S+ \S+ \S+ (\S+) ([v^]) \(clock (prop|ideal)\)} [$path tag] all clock edge kind]} {
      continue
    }
    if {$clock ne "clk_core" || $edge ne "^"} {
      continue
    }
    if {$kind ne "prop"} {
      error "the clock is ideal at [get_full_name $pin]"
    }
    set arrival [expr {[$path arrival] * 1e12}]
    if {$found eq "" || ($side eq "max" && $arrival > $found) || ($side eq "min" && $arrival < $found)} {
      set found $arrival
    }
  }
  $paths finish
  if {$found eq ""} {
    error "no propagated clk_core arrival ($side) at [get_full_name $pin]"
  }
  return $found
}

# Flip-flops of this level on clk_core's rising edge. SRAMs, clock gates and the
# partition views are not registers of the tree here.
sta::find_timing_cmd 0
set register_pins [dict create]
foreach pin [all_registers -edge_triggered -rise_clock clk_core -clock_pins] {
  set instance [get_cells -of_objects $pin]
  set master [[sta::sta_to_db_inst $instance] getMaster]
  if {[$master isBlock] || [string match ICG* [$master getName]]} {
    continue
  }
  dict set register_pins [get_full_name $instance] $pin
}

proc register_clock_pins {pins} {
  global register_pins
  set found [dict create]
  foreach pin $pins {
    set name [get_full_name [get_cells -of_objects $pin]]
    if {[dict exists $register_pins $name]} {
      dict set found $name [dict get $register_pins $name]
    }
  }
  return [dict values $found]
}

# Port registers: the ends of timed paths from the inputs, clocks aside, and the starts
# of paths to the outputs, as sign-off's clocks check takes them
set launched {}
foreach path_end [find_timing_paths -from [all_inputs -no_clocks] -path_delay max \
    -group_path_count 1000000 -endpoint_path_count 1] {
  if {[$path_end is_check]} {
    lappend launched [[$path_end target_clk_path] pin]
  }
}
set feeding [get_fanin -to [all_outputs] -flat -startpoints_only]
set members(port_registers) [register_clock_pins [concat $launched $feeding]]
set members(all_registers) [dict values $register_pins]

# Partition side of the tile: the registers whose outputs reach a partition input through
# logic alone, and the partitions' own clock pins
if {$level eq "tile"} {
  set partition_inputs {}
  set members(partition_pins) {}
  foreach instance [get_cells u_part*] {
    if {[get_property $instance ref_name] ne "jcp_partition"} {
      continue
    }
    foreach pin [get_pins [get_full_name $instance]/*] {
      set name [get_full_name $pin]
      if {[regexp {/clk_core$} $name]} {
        lappend members(partition_pins) $pin
      } elseif {[get_property $pin direction] eq "input" && ![regexp {/(VDD|VSS)$} $name]} {
        lappend partition_inputs $pin
      }
    }
  }
  if {[llength $members(partition_pins)] != 4} {
    puts "CLOCK FAIL: $corner: [llength $members(partition_pins)] partition clk_core pins, not 4"
    exit 1
  }
  set members(launch_registers) [register_clock_pins \
    [get_fanin -to $partition_inputs -flat -startpoints_only]]
}

set out [open $::env(CLOCK_PART) w]
foreach {key label} $groups($level) {
  set pins $members($key)
  if {![llength $pins]} {
    puts "CLOCK FAIL: $corner: no pin in the group $label"
    exit 1
  }
  set late_sum 0.0
  set middle_sum 0.0
  set worst ""
  set worst_pin ""
  foreach pin $pins {
    if {[catch {clock_arrival $pin max} late] || [catch {clock_arrival $pin min} early]} {
      puts "CLOCK FAIL: $corner: $late$early"
      exit 1
    }
    set late_sum [expr {$late_sum + $late}]
    set middle_sum [expr {$middle_sum + 0.5 * ($late + $early)}]
    if {$worst eq "" || $late > $worst} {
      set worst $late
      set worst_pin [get_full_name $pin]
    }
    if {$key eq "partition_pins"} {
      puts $out [join [list $code [get_full_name $pin] 1 [format %.1f $late] [format %.1f $late] \
        [get_full_name $pin] [format %.1f [expr {0.5 * ($late + $early)}]]] \t]
    }
  }
  set count [llength $pins]
  puts $out [join [list $code $key $count [format %.1f [expr {$late_sum / $count}]] [format %.1f $worst] \
    $worst_pin [format %.1f [expr {$middle_sum / $count}]]] \t]
}
puts $out end
close $out
exit 0
