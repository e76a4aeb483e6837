# Clock tree, then setup and hold repair with propagated clocks
source flow/kit.tcl

open_stage $build_dir/placed.odb
source flow/rules.tcl

set block [ord::get_db_block]

# The tree builder would put the SRAMs on a macro tree of their own, clocked well before
# the registers. Their clock pins leave the tree here and join the register tree's
# nearest leaf net afterwards. At the tile the partitions get a feed of their own
# (clock_tile.tcl).
set sram_masters {fakeregfile_128x64 fakeram7_64x256 fakeram_256x64}
set sram_clock_pins {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ni $sram_masters} {
    continue
  }
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getName] in {clk wclk rclk} && [$iterm getNet] ne "NULL"} {
      lappend sram_clock_pins [list $iterm [$iterm getNet]]
      $iterm disconnect
    }
  }
}
puts "Clock tree: [llength $sram_clock_pins] SRAM clock pins taken off the tree builder"

# LVT buffers, the trunk wire estimated on the level's lower trunk layer (set by
# set_wire_models)
set buffers {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L}
if {$level eq "tile"} {
  source flow/clock_tile.tcl
} else {
  # Clusters of at most 25 um: with the builder's own choice of 50 um, one leaf net of the
  # notification staging registers reached a flop 40 um from its buffer, whose clock pin
  # then read 69 ps of slew at TT against the 60 ps limit.
  clock_tree_synthesis -root_buf BUFx12f_ASAP7_75t_L -buf_list $buffers -sink_clustering_enable \
    -sink_clustering_size 10 -sink_clustering_max_diameter 25
  source flow/clock_leaves.tcl
  move_far_leaf_drivers $block
  level_mixed_registers $block
}

# Each SRAM gets a clock buffer of its own beside its clock pins, driven from the register
# tree near its nearest leaf buffer. A leaf net alone would carry the macro's pin load over
# a long wire and clock the SRAM 70 ps after the registers.
proc leaf_nets {root} {
  set leaves {}
  set queue [list $root]
  set seen {}
  while {[llength $queue]} {
    set net [lindex $queue 0]
    set queue [lrange $queue 1 end]
    if {[dict exists $seen [$net getId]]} {
      continue
    }
    dict set seen [$net getId] 1
    set has_register 0
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set name [[[$iterm getInst] getMaster] getName]
      # Buffers only: a leaf below a clock gate carries another enable's clock, and one
      # below an inverter the other edge
      if {[string match BUF* $name]} {
        foreach out [[$iterm getInst] getITerms] {
          if {[$out isOutputSignal] && [$out getNet] ne "NULL"} {
            lappend queue [$out getNet]
          }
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

proc net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return ""
}

set sram_buffer [[ord::get_db] findMaster BUFx8_ASAP7_75t_L]
set sram_nets {}
foreach pair $sram_clock_pins {
  lassign $pair iterm root
  set inst [$iterm getInst]
  lassign [$iterm getAvgXY] found pin_x pin_y
  if {![dict exists $sram_nets [$inst getName]]} {
    # The nearest leaf buffer below the same root, and the net that drives it
    set best ""
    set best_distance -1
    foreach leaf [leaf_nets $root] {
      set driver [net_driver $leaf]
      if {$driver eq "" || $leaf eq $root || ![string match BUF* [[[$driver getInst] getMaster] getName]]} {
        continue
      }
      lassign [$driver getAvgXY] found x y
      set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
      if {$best_distance < 0 || $distance < $best_distance} {
        set best $driver
        set best_distance $distance
      }
    }
    set source $root
    if {$best ne ""} {
      set source [[[$best getInst] findITerm A] getNet]
      # In the partition two levels further up: the SRAM then launches its read data
      # ahead of the gated registers that take it, which are clocked earlier than the
      # plain register tree. The tile's register tree is shallow, so there the leaf
      # buffer's own input serves.
      set levels [expr {$level eq "partition" ? 2 : 0}]
      for {set step 0} {$step < $levels && $source ne $root} {incr step} {
        set driver [net_driver $source]
        if {$driver eq "" || ![string match BUF* [[[$driver getInst] getMaster] getName]]} {
          break
        }
        set source [[[$driver getInst] findITerm A] getNet]
      }
    }
    set name [string map {. _ [ _ ] _ \\ {}} [$inst getName]]
    set buffer [odb::dbInst_create $block $sram_buffer clkbuf_sram_$name]
    set net [odb::dbNet_create $block clk_sram_$name]
    $net setSigType CLOCK
    [$buffer findITerm A] connect $source
    [$buffer findITerm Y] connect $net
    # Just outside the macro's pin edge (west, or east when mirrored); legalized below
    set box [$inst getBBox]
    set reach [expr {3 * [$block getDbUnitsPerMicron]}]
    if {$pin_x < ([$box xMin] + [$box xMax]) / 2} {
      set x [expr {[$box xMin] - $reach}]
    } else {
      set x [expr {[$box xMax] + $reach}]
    }
    $buffer setLocation $x [expr {int($pin_y)}]
    $buffer setPlacementStatus PLACED
    dict set sram_nets [$inst getName] $net
    puts "Clock tree: [$inst getName] on clkbuf_sram_$name from [$source getName]"
  }
  $iterm connect [dict get $sram_nets [$inst getName]]
}

# Propagated clocks, and port budgets from the built tree's mean arrival
set ::clock_tree_built 1
read_sdc $::env(SDC)
estimate_parasitics -placement
repair_clock_nets
detailed_placement

estimate_parasitics -placement
report_clock_skew
report_clock_latency
report_worst_slack -max
report_worst_slack -min

# At the tile hold repair may not break setup. Free to do so, it put its buffers on
# ntf_ready's port net, ahead of every load, and the FIFO's count then missed setup by
# 42 ps at the clock tree.
set hold_options [expr {$level eq "tile" ? {} : {-allow_setup_violations}}]
# Setup first, then hold with a margin for the flat timing across the hierarchy, which
# reads hold inside a block a few ps worse than the block alone
repair_timing -setup -repair_tns 100
# Hold repair can run out of buffers where the tree is badly skewed (RSZ-0060). The
# stage then goes on with what was inserted, and the reports show what is left.
if {[catch {repair_timing -hold -hold_margin 8 {*}$hold_options -max_buffer_percent 40} message]} {
  puts "Hold repair stopped: $message"
}
detailed_placement
check_placement -verbose
global_connect

estimate_parasitics -placement
set reports $build_dir/reports
file mkdir $reports
report_checks -path_delay max -group_path_count 10 -format full_clock_expanded > $reports/cts_setup.rpt
report_checks -path_delay min -group_path_count 10 -format full_clock_expanded > $reports/cts_hold.rpt
report_clock_skew > $reports/cts_skew.rpt
report_worst_slack -max
report_worst_slack -min
report_tns
report_design_area
save_stage cts
