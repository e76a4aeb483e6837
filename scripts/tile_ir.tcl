# Static IR drop of the tile with each partition's current spread over its supply pins

proc input {variable default} {
  if {[info exists ::env($variable)]} {
    return $::env($variable)
  }
  return $default
}

proc verdict {text} {
  puts "TILE IR FAIL: $text"
  exit 1
}

set odb_file [input TILE_IR_ODB build/tile/final.odb]
set config_file [input TILE_IR_CONFIG signoff/tile.toml]
set power_file [input TILE_IR_POWER build/signoff/tile/power/instances.tsv]
set partition_report [input TILE_IR_PARTITION build/signoff/partition/report.json]
set out_dir [input TILE_IR_DIR build/tile/ir]
set current_entry [input TILE_IR_PARTITION_CURRENT crossings]
set volts 0.7
set_thread_count 4

if {[catch {

if {$current_entry ni {crossings centres}} {
  verdict "TILE_IR_PARTITION_CURRENT is $current_entry, not crossings or centres"
}
foreach file [list $odb_file $config_file $power_file $partition_report] {
  if {![file readable $file]} {
    verdict "$file is missing"
  }
}
file mkdir $out_dir

# Bump points, limit and macro power from the sign-off configuration
eval [exec python3 [file join [file dirname [info script]] tile_ir.py] $config_file $partition_report]

read_db $odb_file
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set units [$block getDefUnits]

# Sheet and via resistances as sign-off sets them for the tile
set ohms {
  V0 0.0 M1 1.268 V1 17.2 M2 0.832 V2 17.2 M3 0.654 V3 17.2 M4 0.487 V4 11.8
  M5 0.463 V5 11.8 M6 0.38 V6 8.2 M7 0.401 V7 8.2 M8 0.401 V8 6.3 M9 0.401 V9 6.3
  Pad 0.401
}
dict for {name value} $ohms {
  set layer [$tech findLayer $name]
  if {$layer eq "NULL"} {
    verdict "the technology has no layer $name"
  }
  $layer setResistance $value
}
foreach name {VDD VSS} {
  set net($name) [$block findNet $name]
  if {$net($name) eq "NULL"} {
    verdict "the database has no net $name"
  }
}
set_pdnsim_net_voltage -net VDD -voltage $volts
set_pdnsim_net_voltage -net VSS -voltage 0

# Power of the top's own instances
set scene [sta::cmd_scene]
set table [open $power_file]
gets $table header
if {[lindex [split $header \t] 0] ne "instance" || [lindex [split $header \t] 5] ne "total_w"} {
  verdict "$power_file is not an instance power table"
}
set top_watts 0.0
set rows 0
while {[gets $table line] >= 0} {
  lassign [split $line \t] name cell - - - watts
  if {![string is double -strict $watts]} {
    verdict "$power_file gives no power for $name"
  }
  set inst [$block findInst $name]
  if {$inst eq "NULL"} {
    set inst [$block findInst [string map {[ \\[ ] \\]} $name]]
  }
  if {$inst eq "NULL"} {
    verdict "$name of $power_file is not in $odb_file"
  }
  set master [[$inst getMaster] getName]
  if {$master eq "jcp_partition"} {
    set partition_row($name) $watts
    continue
  }
  if {[info exists macro_mw($master)]} {
    set watts [expr {$watts + $macro_mw($master) / 1000.0}]
  }
  psm::set_inst_power $inst $scene $watts
  set top_watts [expr {$top_watts + $watts}]
  set listed($name) $inst
  incr rows
}
close $table
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master getName] eq "jcp_partition" || [info exists listed([string map {\\ {}} [$inst getName]])]} {
    continue
  }
  foreach mterm [$master getMTerms] {
    if {[$mterm getSigType] ni {POWER GROUND}} {
      verdict "[$inst getName] has signal pins but no row in $power_file"
    }
  }
}
foreach name [array names listed] {
  foreach mterm [[$listed($name) getMaster] getMTerms] {
    if {[$mterm getSigType] ni {POWER GROUND}} {
      set load($name) 1
      break
    }
  }
}
puts [format "Top: %d instances, %.3f mW including the macros' stated power" $rows [expr {$top_watts * 1e3}]]

# Each partition's supply straps cross the top's M7 bundles of the same net. Its current is
# drawn through one small sink on every crossing, because the solver would otherwise take the
# whole partition's current in at one node on each strap. TILE_IR_PARTITION_CURRENT=centres
# puts one sink at each strap's middle instead, as the solver itself does, to reproduce
# sign-off's figure at the partitions' terminals.
set sink_lib [odb::dbLib_create [ord::get_db] jcp_ir_sinks $tech [$block getHierarchyDelimiter]]
set m6 [$tech findLayer M6]
set m7 [$tech findLayer M7]
foreach {name type} {VDD POWER VSS GROUND} {
  set wires($name) {}
  foreach swire [$net($name) getSWires] {
    foreach box [$swire getWires] {
      if {![$box isVia] && [$box getTechLayer] eq $m7} {
        lappend wires($name) [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      }
    }
  }
}
set partitions {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "jcp_partition"} {
    lappend partitions $inst
  }
}
if {[llength $partitions] == 0} {
  verdict "$odb_file has no jcp_partition instance"
}
set sinks 0
set sinks_on(VDD) 0
set sinks_on(VSS) 0
foreach inst $partitions {
  set part [$inst getName]
  if {![info exists partition_row($part)]} {
    verdict "$power_file has no row for $part"
  }
  set part_watts($part) [expr {$partition_row($part) + $partition_mw / 1000.0}]
  set transform [$inst getTransform]
  if {[$transform getOrient] ni {R0 MX MY R180}} {
    verdict "$part is placed [$transform getOrient]"
  }
  foreach {name type} {VDD POWER VSS GROUND} {
    set crossings {}
    foreach mpin [[[$inst getMaster] findMTerm $name] getMPins] {
      foreach box [$mpin getGeometry] {
        if {[$box getTechLayer] ne $m6} {
          continue
        }
        lassign [$transform getOffset] dx dy
        lassign [dict get {R0 {1 1} MX {1 -1} MY {-1 1} R180 {-1 -1}} [$transform getOrient]] sx sy
        set left [expr {min($sx * [$box xMin], $sx * [$box xMax]) + $dx}]
        set right [expr {max($sx * [$box xMin], $sx * [$box xMax]) + $dx}]
        set low [expr {min($sy * [$box yMin], $sy * [$box yMax]) + $dy}]
        set high [expr {max($sy * [$box yMin], $sy * [$box yMax]) + $dy}]
        if {$current_entry eq "centres"} {
          set middle [expr {($left + $right) / 2}]
          set half [expr {($high - $low) / 2}]
          lappend crossings [list [expr {$middle - $half}] $low [expr {$middle + $half}] $high]
          continue
        }
        foreach wire $wires($name) {
          lassign $wire x0 y0 x1 y1
          if {$x0 >= $left && $x1 <= $right && $y0 <= $low && $y1 >= $high} {
            lappend crossings [list $x0 $low $x1 $high]
          }
        }
      }
    }
    if {[llength $crossings] == 0 && $current_entry eq "centres"} {
      verdict "$part has no M6 $name pin shape"
    }
    if {[llength $crossings] == 0} {
      verdict "no M7 $name wire crosses a supply strap of $part"
    }
    set share [expr {$part_watts($part) / [llength $crossings]}]
    set count($part,$name) [llength $crossings]
    set index 0
    foreach crossing $crossings {
      lassign $crossing x0 y0 x1 y1
      set key [expr {$x1 - $x0}]x[expr {$y1 - $y0}]$name
      if {![info exists sink_master($key)]} {
        set master [odb::dbMaster_create $sink_lib jcp_ir_sink_$key]
        $master setType BLOCK
        $master setWidth [expr {$x1 - $x0}]
        $master setHeight [expr {$y1 - $y0}]
        set mterm [odb::dbMTerm_create $master $name INOUT $type]
        set mpin [odb::dbMPin_create $mterm]
        odb::dbBox_create $mpin $m6 0 0 [expr {$x1 - $x0}] [expr {$y1 - $y0}]
        $master setFrozen
        set sink_master($key) $master
      }
      set sink [odb::dbInst_create $block $sink_master($key) jcp_ir_sink_${part}_${name}_$index]
      $sink setLocation $x0 $y0
      $sink setPlacementStatus FIRM
      set iterm [$sink findITerm $name]
      $iterm connect $net($name)
      $iterm setSpecial
      psm::set_inst_power $sink $scene $share
      set sink_part([$sink getName]) $part
      incr index
      incr sinks
      incr sinks_on($name)
    }
  }
  psm::set_inst_power $inst $scene 0.0
  puts [format "%s: %.3f mW (%.3g W in %s, %.3f mW from the partition's own run), over %d VDD and %d VSS %s, %.3f uA each on VDD" \
    $part [expr {$part_watts($part) * 1e3}] $partition_row($part) [file tail $power_file] $partition_mw \
    $count($part,VDD) $count($part,VSS) $current_entry [expr {$part_watts($part) / $count($part,VDD) / $volts * 1e6}]]
}

# Bump sources: each point becomes a square of its strap's width on the net's only pin, and
# the net's own pins become plain wires, because the solver holds every pin at the supply
foreach name {VDD VSS} {
  set straps {}
  foreach swire [$net($name) getSWires] {
    foreach box [$swire getWires] {
      if {![$box isVia]} {
        lappend straps [list [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      }
    }
  }
  set wire [odb::dbSWire_create $net($name) ROUTED]
  foreach port [$net($name) getBTerms] {
    foreach pin [$port getBPins] {
      foreach box [$pin getBoxes] {
        odb::dbSBox_create $wire [$box getTechLayer] [$box xMin] [$box yMin] [$box xMax] [$box yMax] STRIPE
        lappend straps [list [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      }
      odb::dbBPin_destroy $pin
    }
  }
  set port [lindex [$net($name) getBTerms] 0]
  if {$port eq ""} {
    set port [odb::dbBTerm_create $net($name) ir_source_$name]
  }
  set pin [odb::dbBPin_create $port]
  foreach point $sources($name) {
    lassign $point layer x y
    set x [expr {round($x * $units)}]
    set y [expr {round($y * $units)}]
    set under {}
    foreach strap $straps {
      lassign $strap on x0 y0 x1 y1
      if {$on eq $layer && $x >= $x0 && $x <= $x1 && $y >= $y0 && $y <= $y1} {
        set under $strap
        break
      }
    }
    if {$under eq ""} {
      verdict "the $name source at $point lies on no $layer wire of $name"
    }
    lassign $under on x0 y0 x1 y1
    set width [expr {min($x1 - $x0, $y1 - $y0)}]
    set left [expr {min(max($x - $width / 2, $x0), $x1 - $width)}]
    set low [expr {min(max($y - $width / 2, $y0), $y1 - $width)}]
    odb::dbBox_create $pin [$tech findLayer $layer] $left $low [expr {$left + $width}] [expr {$low + $width}]
  }
  $pin setPlacementStatus FIRM
  puts "$name: [llength $sources($name)] bump points"
}
puts "Sinks: $sinks"

# The solver looks every instance up in the timer's network, which knows no master made
# after read_db, so the network is built again
ord::design_created

# Solve each net
foreach name {VDD VSS} {
  tee -variable log "check_power_grid -net $name"
  tee -variable solve "analyze_power_grid -net $name -voltage_file $out_dir/$name.voltage.csv\
    -enable_em -em_outfile $out_dir/$name.current.csv"
  append log $solve
  if {![regexp "PSM-0040\\\] All shapes on net $name are connected" $log]} {
    verdict "$name is not in one piece"
  }
  if {[regexp {PSM-007[123]} $log]} {
    verdict "the solver found no node under the sources of $name"
  }
}

# Worst drop at the top's instances and at the partitions' crossings
set worst_top 0.0
foreach name {VDD VSS} {
  set file [open $out_dir/$name.voltage.csv]
  gets $file header
  set worst_inst($name) {-1}
  set worst_crossing($name) {-1}
  set seen 0
  while {[gets $file line] >= 0} {
    lassign [split $line ,] inst - layer x y voltage
    set inst [string map {\\ {}} $inst]
    if {![string is double -strict $voltage]} {
      verdict "$out_dir/$name.voltage.csv has no voltage for $inst"
    }
    set drop [expr {$name eq "VDD" ? $volts - $voltage : $voltage}]
    if {[info exists sink_part($inst)]} {
      incr seen
      if {$drop > [lindex $worst_crossing($name) 0]} {
        set worst_crossing($name) [list $drop $sink_part($inst) $x $y]
      }
    } elseif {[info exists load($inst)] && $drop > [lindex $worst_inst($name) 0]} {
      set worst_inst($name) [list $drop $inst $x $y]
    }
  }
  close $file
  if {[lindex $worst_inst($name) 0] < 0} {
    verdict "$out_dir/$name.voltage.csv gives no top instance"
  }
  if {$seen != $sinks_on($name)} {
    verdict "$out_dir/$name.voltage.csv gives $seen of the $sinks_on($name) crossings of $name"
  }
  set entry [dict get {crossings crossing centres centre} $current_entry]
  foreach {kind result} [list top $worst_inst($name) $entry $worst_crossing($name)] {
    lassign $result drop where x y
    set percent [expr {100.0 * $drop / $volts}]
    puts [format "%s %-8s %6.3f %% %6.2f mV at %s (%s, %s)" $name $kind $percent [expr {$drop * 1e3}] $where $x $y]
    set worst_top [expr {max($worst_top, $percent)}]
  }
}

if {$worst_top > $drop_limit} {
  verdict [format "the top's drop is %.3f %% (at most %s)" $worst_top $drop_limit]
}
puts [format "TILE IR PASS: the top's drop is %.3f %% (at most %s)" $worst_top $drop_limit]

} message]} {
  verdict $message
}
exit 0
