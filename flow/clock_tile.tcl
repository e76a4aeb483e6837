# Tile clock tree, sourced by cts.tcl once the SRAM clock pins are off the clock net

set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]
set clock_net [[$block findBTerm clk_core] getNet]
set feed_buffer [[ord::get_db] findMaster BUFx12f_ASAP7_75t_L]
set delay_buffer [[ord::get_db] findMaster BUFx4_ASAP7_75t_L]
# The pads that meet the partitions are SLVT: their delay scales from FF to SS by about
# 1.60 as the partition's clock does (1.61), where the LVT buffer's scales by 1.70, so
# the top stays closer to the partitions at both corners
set pad_buffer [[ord::get_db] findMaster BUFx4_ASAP7_75t_SL]

# The tree builder puts the partitions on one macro tree with the clock gates and pads
# the other branches to the views' insertion delay from its own estimate, which left the
# gated groups over 100 ps apart. The partitions leave the tree here and get a feed of
# their own, and the top is padded below from timed arrivals.
set partition_pins {}
foreach iterm [$clock_net getITerms] {
  if {[$iterm isInputSignal] && [[[$iterm getInst] getMaster] isBlock]} {
    lappend partition_pins [list [lindex [$iterm getAvgXY] 2] $iterm]
    $iterm disconnect
  }
}
set partition_pins [lmap item [lsort -real -index 0 $partition_pins] {lindex $item 1}]

# The top's own tree is SLVT, like its pads below, so that its delay scales between the
# corners as the partitions' clock does. In LVT it was 311.8 ps at SS against 179.9 ps at
# FF (1.73 times), and padded to the partitions at SS it ran 19 ps early at FF.
set buffers {BUFx4_ASAP7_75t_SL BUFx8_ASAP7_75t_SL BUFx12f_ASAP7_75t_SL}
clock_tree_synthesis -root_buf BUFx12f_ASAP7_75t_SL -buf_list $buffers -sink_clustering_enable

proc new_net {name} {
  global block
  set net [odb::dbNet_create $block $name]
  $net setSigType CLOCK
  return $net
}

proc new_buffer {master name x y output} {
  global block
  set inst [odb::dbInst_create $block $master $name]
  [$inst findITerm Y] connect $output
  $inst setLocation [expr {int($x)}] [expr {int($y)}]
  $inst setPlacementStatus PLACED
  return [$inst findITerm A]
}

# Clock nets that the tile's own steps make stay short. The global router keeps a clock
# net on the trunk layers only where no register or partition clock pin hangs on it, and
# the tree's estimate takes every clock wire on the trunk layer. On the fifth pass the
# root of the gated tree stood 158 um from the clock port, and the delay buffers' net to
# it, estimated at 15 ps at the fast corner, was routed on M2 to M4 and cost 83 ps (240 ps
# of slew), so the gated registers were clocked about 70 ps late against the plain ones.
# Each partition pin was driven from a buffer midway between two partitions, 43 um from
# each; those leaf nets went to M2 to M4 as well and put the four partitions' clocks 43 ps
# apart at the global route, where the placement estimate had them within 2 ps.
set span_limit [expr {40 * $units}]
set span_index 0

# Repeaters on the way from a driver at (x, y) to a load, evenly spaced and at most
# span_limit apart; gives the pin that the driver's net is to take in the load's place
proc span_chain {load x y} {
  global feed_buffer span_limit span_index units
  lassign [$load getAvgXY] found load_x load_y
  set distance [expr {abs($load_x - $x) + abs($load_y - $y)}]
  set steps [expr {int(ceil($distance / double($span_limit)))}]
  for {set step [expr {$steps - 1}]} {$step >= 1} {incr step -1} {
    set net [new_net clk_span_[incr span_index]]
    $load disconnect
    $load connect $net
    set fraction [expr {double($step) / $steps}]
    set load [new_buffer $feed_buffer clkbuf_span_$span_index \
      [expr {$x + $fraction * ($load_x - $x)}] [expr {$y + $fraction * ($load_y - $y)}] $net]
  }
  if {$steps > 1} {
    puts [format "Clock tree: %d repeaters over %.1f um" [expr {$steps - 1}] \
      [expr {$distance / double($units)}]]
  }
  return $load
}

# Partition feed, balanced over the column: each partition pin has a buffer of its own
# just outside its block, and each buffer above sits midway between the two it drives,
# with repeaters on the way to each
proc feed_tree {pins} {
  global feed_buffer feed_index units
  set index [incr feed_index]
  set net [new_net clk_partition_feed_$index]
  if {[llength $pins] == 1} {
    set pin [lindex $pins 0]
    lassign [$pin getAvgXY] found x y
    set x [expr {[[[$pin getInst] getBBox] xMax] + 2 * $units}]
    $pin connect $net
    return [new_buffer $feed_buffer clkbuf_partition_feed_$index $x $y $net]
  }
  set half [expr {[llength $pins] / 2}]
  set loads [list [feed_tree [lrange $pins 0 $half-1]] [feed_tree [lrange $pins $half end]]]
  set x 0
  set y 0
  foreach load $loads {
    lassign [$load getAvgXY] found load_x load_y
    set x [expr {$x + $load_x / [llength $loads]}]
    set y [expr {$y + $load_y / [llength $loads]}]
  }
  foreach load $loads {
    [span_chain $load $x $y] connect $net
  }
  return [new_buffer $feed_buffer clkbuf_partition_feed_$index $x $y $net]
}

set feed_index 0
set feed_input [feed_tree $partition_pins]

# From the clock port to the feed's root, and to each buffer of the top's tree on the
# port's net, with repeaters on the way
set port [[$block findBTerm clk_core] getBBox]
set port_x [expr {[$port xMin] - 2 * $units}]
set port_y [expr {([$port yMin] + [$port yMax]) / 2}]
foreach iterm [$clock_net getITerms] {
  set master [[$iterm getInst] getMaster]
  if {[$iterm isInputSignal] && ![$master isBlock] && [string match BUF* [$master getName]]} {
    set head [span_chain $iterm $port_x $port_y]
    if {$head ne $iterm} {
      $head connect $clock_net
    }
  }
}
set feed_input [span_chain $feed_input $port_x $port_y]
$feed_input connect $clock_net

# Latest rising clock arrival at a pin in each corner, in ps
proc arrivals {iterm} {
  set pin [get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
  set paths [[lindex [$pin vertices] 0] path_iterator rise max]
  set latest [dict create]
  while {[$paths has_next]} {
    set path [$paths next]
    set corner [lindex [$path tag] 1]
    set arrival [expr {[$path arrival] * 1e12}]
    if {![dict exists $latest $corner] || [dict get $latest $corner] < $arrival} {
      dict set latest $corner $arrival
    }
  }
  $paths finish
  return $latest
}

# Mean arrival of a group in each corner, with an offset per corner
proc group_arrival {iterms {offsets {}}} {
  sta::find_timing_cmd 0
  set sums [dict create]
  foreach iterm $iterms {
    dict for {corner arrival} [arrivals $iterm] {
      if {![dict exists $sums $corner]} {
        dict set sums $corner 0.0
      }
      dict set sums $corner [expr {[dict get $sums $corner] + $arrival}]
    }
  }
  set means [dict create]
  dict for {corner sum} $sums {
    set offset [expr {[dict exists $offsets $corner] ? [dict get $offsets $corner] : 0}]
    dict set means $corner [expr {$sum / [llength $iterms] + $offset}]
  }
  return $means
}

# Register clock pins below a net, ungated ones apart from those behind clock gates
proc register_pins {net gated} {
  set pins [dict create ungated {} gated {}]
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set name [[$inst getMaster] getName]
    set below $gated
    if {[string match ICG* $name]} {
      if {[[$iterm getMTerm] getName] ne "CLK"} {
        continue
      }
      set below 1
    } elseif {![string match BUF* $name]} {
      if {[string match *DF* $name]} {
        dict lappend pins [expr {$gated ? "gated" : "ungated"}] $iterm
      }
      continue
    }
    foreach out [$inst getITerms] {
      if {[$out isOutputSignal] && [$out getNet] ne "NULL"} {
        set more [register_pins [$out getNet] $below]
        dict lappend pins ungated {*}[dict get $more ungated]
        dict lappend pins gated {*}[dict get $more gated]
      }
    }
  }
  return $pins
}

# A delay buffer in front of the loads, on their net; gives the new buffer's input
proc add_delay {loads} {
  global pad_buffer delay_index
  set net [[lindex $loads 0] getNet]
  set out [new_net clk_delay_[incr delay_index]]
  foreach load $loads {
    $load disconnect
    $load connect $out
  }
  lassign [[lindex $loads 0] getAvgXY] found x y
  set input [new_buffer $pad_buffer clkbuf_delay_$delay_index $x $y $out]
  $input connect $net
  return $input
}

proc remove_delay {input} {
  set inst [$input getInst]
  set net [$input getNet]
  set out [[$inst findITerm Y] getNet]
  $input disconnect
  foreach load [$out getITerms] {
    if {[$load isInputSignal]} {
      $load disconnect
      $load connect $net
    }
  }
  odb::dbInst_destroy $inst
  odb::dbNet_destroy $out
}

# Delay buffers go in front of the earlier group until one more would not reduce the
# largest difference over the corners. Cells slow down more than wires between the fast
# and the slow corner, and more than the partition's own tree does, so the top can end
# up late at one corner and early at the other.
proc balance {label late_group early_group late_offsets early_offsets late_loads early_loads} {
  set inputs {}
  set best ""
  while 1 {
    set late [group_arrival $late_group $late_offsets]
    set early [group_arrival $early_group $early_offsets]
    set worst 0
    set total 0
    set text "Clock tree: $label"
    dict for {corner arrival} $late {
      set difference [expr {$arrival - [dict get $early $corner]}]
      set total [expr {$total + $difference}]
      if {abs($difference) > abs($worst)} {
        set worst $difference
      }
      append text [format " %s %.1f against %.1f ps" $corner $arrival [dict get $early $corner]]
    }
    puts $text
    if {$best ne "" && abs($worst) >= abs($best)} {
      remove_delay [lindex $inputs end]
      set inputs [lrange $inputs 0 end-1]
      estimate_parasitics -placement
      break
    }
    set best $worst
    if {$total > 0 && [llength $early_loads]} {
      set early_loads [list [add_delay $early_loads]]
      lappend inputs [lindex $early_loads 0]
    } elseif {$total <= 0 && [llength $late_loads]} {
      set late_loads [list [add_delay $late_loads]]
      lappend inputs [lindex $late_loads 0]
    } else {
      break
    }
    estimate_parasitics -placement
  }
  puts "Clock tree: $label with [llength $inputs] delay buffers"
}

# Latest clock arrival below the partition's pin at its west port registers, from the
# table that the abstract writes beside each corner's view. The top's mean register is the
# west ports' reference, so a top padded to the view's insertion delay left the header
# registers behind the partition's header gate clocked about 16 ps after it at FF, and
# their hold short by that much.
proc west_register_delays {} {
  set delays [dict create]
  foreach corner {slow fast} {
    set path [regsub {\.lib$} $::env(PARTITION_LIB_[string toupper $corner]) _clock.tsv]
    set table [open $path]
    foreach line [split [read $table] "\n"] {
      set fields [split $line "\t"]
      if {[lindex $fields 0] eq "west"} {
        dict set delays $corner [lindex $fields 4]
      }
    }
    close $table
    if {![dict exists $delays $corner]} {
      error "$path has no west register arrival"
    }
  }
  return $delays
}

set_propagated_clock [all_clocks]
estimate_parasitics -placement
set delay_index 0

# Register tree against the gated groups
set registers [register_pins $clock_net 0]
set ungated [dict get $registers ungated]
set gated [dict get $registers gated]
set register_root [$block findInst clkbuf_regs_0_clk_core]
if {$register_root ne "NULL"} {
  balance "gated against ungated registers" $gated $ungated {} {} {} \
    [list [$register_root findITerm A]]
}

# Whole top against the partitions' registers
set top_loads {}
foreach iterm [$clock_net getITerms] {
  if {[$iterm isInputSignal] && $iterm ne $feed_input} {
    lappend top_loads $iterm
  }
}
balance "partition against top registers" $partition_pins [concat $ungated $gated] \
  [west_register_delays] {} [list $feed_input] $top_loads

# A register that the tree builder hung far from its leaf buffer gets a repeater midway
# along that branch, on the same leaf: on the third pass u_band0.cfg_write hung 104 um
# from its leaf buffer and read 78.4 ps of clock slew after routing (limit 60 ps). Moving
# such registers to another leaf changed their arrival and cost 140 ps of setup at the
# global route, so the branch keeps its leaf and gets the repeater's delay instead.
set reach_limit [expr {60 * $units}]
proc clock_reach_repeaters {limit} {
  global block delay_buffer
  set count 0
  foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK"} {
      continue
    }
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
      }
    }
    if {$driver eq ""} {
      continue
    }
    lassign [$driver getAvgXY] found driver_x driver_y
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal] || ![string match *DF* [[[$iterm getInst] getMaster] getName]]} {
        continue
      }
      lassign [$iterm getAvgXY] found x y
      if {abs($x - $driver_x) + abs($y - $driver_y) <= $limit} {
        continue
      }
      set out [new_net clk_reach_$count]
      $iterm disconnect
      $iterm connect $out
      set input [new_buffer $delay_buffer clkbuf_reach_$count [expr {($x + $driver_x) / 2}] \
        [expr {($y + $driver_y) / 2}] $out]
      $input connect $net
      puts [format "Clock tree: %s hangs %.1f um from %s, repeater clkbuf_reach_%d midway" \
        [[$iterm getInst] getName] [expr {(abs($x - $driver_x) + abs($y - $driver_y)) / double([$block getDbUnitsPerMicron])}] \
        [[$driver getInst] getName] $count]
      incr count
    }
  }
  return $count
}
puts "Clock tree: [clock_reach_repeaters $reach_limit] repeaters on far register branches"

# The tree's root nets lose the tree builder's non-default rule (double spacing). With
# it, the incremental global route of the second repair round at global route stopped
# with GRT-0228 (an edge's usage read 65535 against a limit of 3,300): the usage wraps
# below zero where the router costs non-default-rule nets, a fault of the tool. The
# clock layer range still holds these nets to M6 and M7.
set ndr_nets 0
foreach net [$block getNets] {
  if {[$net getNonDefaultRule] ne "NULL"} {
    $net setNonDefaultRule NULL
    incr ndr_nets
  }
}
puts "Clock tree: non-default rule taken off $ndr_nets nets"
