# ECO on the routed database: every SRAM clock buffer must be fed from the ungated clk_core
# tree. A first version of the clock-tree stage could take a leaf below a clock gate, which
# clocks the SRAM with another enable. The buffer is moved to the right tree and the two
# nets are routed again; on a database built by the current clock-tree stage this finds
# nothing to change.
source flow/kit.tcl

set ::clock_tree_built 1
open_stage $build_dir/routed.odb

set block [ord::get_db_block]

proc net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return ""
}

# The net's path back to a port passes buffers only
proc on_port_tree {net} {
  for {set depth 0} {$depth < 64} {incr depth} {
    if {[llength [$net getBTerms]]} {
      return 1
    }
    set driver [net_driver $net]
    if {$driver eq "" || ![string match BUF* [[[$driver getInst] getMaster] getName]]} {
      return 0
    }
    set net [[[$driver getInst] findITerm A] getNet]
  }
  return 0
}

# Nets of the ungated tree that drive registers
proc leaf_nets {root} {
  set leaves {}
  set queue [list $root]
  while {[llength $queue]} {
    set net [lindex $queue 0]
    set queue [lrange $queue 1 end]
    set has_register 0
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set name [[[$iterm getInst] getMaster] getName]
      if {[string match BUF* $name]} {
        set out [[$iterm getInst] findITerm Y]
        if {[$out getNet] ne "NULL"} {
          lappend queue [$out getNet]
        }
      } elseif {[string match *DF* $name]} {
        set has_register 1
      }
    }
    if {$has_register} {
      lappend leaves $net
    }
  }
  return $leaves
}

set root [[$block findBTerm clk_core] getNet]
set leaves [leaf_nets $root]
set touched {}
foreach inst [$block getInsts] {
  if {![string match clkbuf_sram_* [$inst getName]]} {
    continue
  }
  set input [$inst findITerm A]
  set old [$input getNet]
  if {[on_port_tree $old]} {
    continue
  }

  # Two levels above the nearest ungated leaf buffer, as the clock-tree stage does
  lassign [$input getAvgXY] found x y
  set best ""
  set best_distance -1
  foreach leaf $leaves {
    set driver [net_driver $leaf]
    if {$driver eq "" || ![string match BUF* [[[$driver getInst] getMaster] getName]]} {
      continue
    }
    lassign [$driver getAvgXY] found driver_x driver_y
    set distance [expr {abs($driver_x - $x) + abs($driver_y - $y)}]
    if {$best_distance < 0 || $distance < $best_distance} {
      set best $driver
      set best_distance $distance
    }
  }
  set source [[[$best getInst] findITerm A] getNet]
  for {set level 0} {$level < 2 && $source ne $root} {incr level} {
    set driver [net_driver $source]
    if {$driver eq "" || ![string match BUF* [[[$driver getInst] getMaster] getName]]} {
      break
    }
    set source [[[$driver getInst] findITerm A] getNet]
  }
  puts "ECO: [$inst getName] moved from [$old getName] to [$source getName]"
  lappend touched $old $source
  $input disconnect
  $input connect $source
}

if {[llength $touched]} {
  global_route -start_incremental
  foreach net [lsort -unique $touched] {
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
  global_route -end_incremental
  detailed_route -output_drc $build_dir/reports/eco_drc.rpt -verbose 1
} else {
  puts "ECO: no SRAM clock buffer to move"
}
check_antennas
global_connect
save_stage eco
