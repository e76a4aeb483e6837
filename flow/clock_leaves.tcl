# Leaf drivers of the clock tree placed away from their registers.
#
# The tree builder clusters the sinks of a large clock net, but it builds the tree of a
# small gated clock (under about 200 sinks) as a plain H-tree, whose last buffers stand at
# the centres of the H-tree's sub-regions, not among the registers that they drive. One
# such buffer of the pipeline's stage-3 clock stood 33 um from the eleven registers that
# it drove, and their clock pins read up to 64 ps of slew at TT against the 60 ps limit.
#
# A leaf net here is a clock net driven by a buffer or inverter whose loads are register
# or macro clock pins and the tree builder's dummy loads (clkload*) only. A leaf whose
# farthest register lies more than leaf_reach_um from its driver is mended in one of two
# ways, and the detailed placement that follows legalises what moved:
# - where the registers lie together but away from the driver, and moving the driver to
#   their centroid shortens the farthest reach by more than leaf_gain_um, the driver and
#   the net's dummy loads move there. Its input wire grows by as much, but that wire is
#   driven by a buffer of the tree and ends on one buffer input, not on a register.
# - where the registers lie in two groups, or still lie too far from the moved driver (the stage-4 clock had leaves with one register
#   67 um from the other ten), they are split at the widest gap along the axis of larger
#   spread, and the group farther from the driver gets a copy of the driver, fed from the
#   same net and placed at that group's centroid, at the same depth of the tree; the
#   driver moves to the centroid of the group that it keeps.

set ::leaf_reach_um 30.0
set ::leaf_gain_um 10.0

proc move_far_leaf_drivers {block} {
  set dbu [$block getDbUnitsPerMicron]
  set core [$block getCoreArea]
  set moved 0
  foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK"} {
      continue
    }
    set driver ""
    set sinks {}
    set dummies {}
    set other 0
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {[$iterm isOutputSignal]} {
        set driver $inst
        continue
      }
      lassign [$iterm getAvgXY] found x y
      if {[string match clkload* [$inst getName]]} {
        lappend dummies $inst
      } elseif {[string match *DF* $master] || [string match fake* $master]} {
        lappend sinks [list $x $y]
      } else {
        set other 1
      }
    }
    if {$driver eq "" || $other || [llength $sinks] == 0} {
      continue
    }
    set driver_master [[$driver getMaster] getName]
    if {![string match BUF* $driver_master] && ![string match INV* $driver_master]} {
      continue
    }
    set driver_box [$driver getBBox]
    set dx [expr {([$driver_box xMin] + [$driver_box xMax]) / 2}]
    set dy [expr {([$driver_box yMin] + [$driver_box yMax]) / 2}]
    set cx 0.0
    set cy 0.0
    foreach sink $sinks {
      set cx [expr {$cx + [lindex $sink 0]}]
      set cy [expr {$cy + [lindex $sink 1]}]
    }
    set cx [expr {$cx / [llength $sinks]}]
    set cy [expr {$cy / [llength $sinks]}]
    set reach 0.0
    set reach_centroid 0.0
    foreach sink $sinks {
      lassign $sink x y
      set reach [expr {max($reach, abs($x - $dx) + abs($y - $dy))}]
      set reach_centroid [expr {max($reach_centroid, abs($x - $cx) + abs($y - $cy))}]
    }
    set reach [expr {$reach / $dbu}]
    set reach_centroid [expr {$reach_centroid / $dbu}]
    if {$reach <= $::leaf_reach_um} {
      continue
    }
    if {$reach - $reach_centroid <= $::leaf_gain_um} {
      split_leaf $block $net $driver $dx $dy
      continue
    }
    foreach inst [concat [list $driver] $dummies] {
      place_at $block $inst $cx $cy
    }
    # Still too long from the centroid: the registers lie in two groups
    if {$reach_centroid > $::leaf_reach_um} {
      split_leaf $block $net $driver $cx $cy
    }
    incr moved
    puts [format "Clock leaf: %s moved to the centroid of its %d registers, reach %.1f um to %.1f um" \
      [$net getName] [llength $sinks] $reach $reach_centroid]
  }
  puts "Clock leaf: $moved leaf drivers moved"
}

proc place_at {block inst x y} {
  set core [$block getCoreArea]
  set master [$inst getMaster]
  set x [expr {int(max([$core xMin], min([$core xMax] - [$master getWidth], $x)))}]
  set y [expr {int(max([$core yMin], min([$core yMax] - [$master getHeight], $y)))}]
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
}

proc split_leaf {block net driver dx dy} {
  set dbu [$block getDbUnitsPerMicron]
  set pins {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal] || [string match clkload* [[$iterm getInst] getName]]} {
      continue
    }
    lassign [$iterm getAvgXY] found x y
    lappend pins [list $x $y $iterm]
  }
  set xs [lmap pin $pins {lindex $pin 0}]
  set ys [lmap pin $pins {lindex $pin 1}]
  set axis [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] >=
                  [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys] ? 0 : 1}]
  set pins [lsort -real -index $axis $pins]
  # The widest gap between neighbours along that axis
  set cut 1
  set widest -1
  for {set i 1} {$i < [llength $pins]} {incr i} {
    set gap [expr {[lindex $pins $i $axis] - [lindex $pins [expr {$i - 1}] $axis]}]
    if {$gap > $widest} {
      set widest $gap
      set cut $i
    }
  }
  set low [lrange $pins 0 [expr {$cut - 1}]]
  set high [lrange $pins $cut end]
  # The group farther from the driver moves to the copy
  set driver_at [expr {$axis == 0 ? $dx : $dy}]
  set low_mid [expr {([lindex $low 0 $axis] + [lindex $low end $axis]) / 2.0}]
  set high_mid [expr {([lindex $high 0 $axis] + [lindex $high end $axis]) / 2.0}]
  set far [expr {abs($high_mid - $driver_at) > abs($low_mid - $driver_at) ? $high : $low}]
  set name [$driver getName]_split
  set copy [odb::dbInst_create $block [$driver getMaster] $name]
  set copy_net [odb::dbNet_create $block [$net getName]_split]
  $copy_net setSigType CLOCK
  [$copy findITerm A] connect [[$driver findITerm A] getNet]
  [$copy findITerm Y] connect $copy_net
  set cx 0.0
  set cy 0.0
  foreach pin $far {
    lassign $pin x y iterm
    $iterm disconnect
    $iterm connect $copy_net
    set cx [expr {$cx + $x}]
    set cy [expr {$cy + $y}]
  }
  place_at $block $copy [expr {$cx / [llength $far]}] [expr {$cy / [llength $far]}]
  # and the driver to the centroid of the group that it keeps
  set near [expr {$far eq $high ? $low : $high}]
  set cx 0.0
  set cy 0.0
  foreach pin $near {
    set cx [expr {$cx + [lindex $pin 0]}]
    set cy [expr {$cy + [lindex $pin 1]}]
  }
  place_at $block $driver [expr {$cx / [llength $near]}] [expr {$cy / [llength $near]}]
  puts [format "Clock leaf: %s split, %d of its %d register pins moved to %s" \
    [$net getName] [llength $far] [llength $pins] $name]
}

# Registers one level above their neighbours. With clusters of at most 25 um the builder
# hung one port register (cn_data[237]) of the notification source's beat clock on the
# branch net that feeds fifteen leaf buffers, so it was clocked a leaf buffer's delay
# before the others: sign-off's port skew read 48.5 ps at SS against 47.15 ps. A register
# on a clock net that also drives buffers of the tree moves to the output net of the
# nearest of those buffers whose own loads are registers, one level further down.
proc level_mixed_registers {block} {
  set moved 0
  foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK"} {
      continue
    }
    set registers {}
    set leaf_buffers {}
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {[string match *DF* $master]} {
        lappend registers $iterm
      } elseif {[string match BUF* $master] && ![string match clkload* [$inst getName]]} {
        set output [$inst findITerm Y]
        if {$output eq "NULL" || [$output getNet] eq "NULL"} {
          continue
        }
        foreach load [[$output getNet] getITerms] {
          if {![$load isOutputSignal] && [string match *DF* [[[$load getInst] getMaster] getName]]} {
            lappend leaf_buffers $inst
            break
          }
        }
      }
    }
    if {![llength $registers] || ![llength $leaf_buffers]} {
      continue
    }
    foreach iterm $registers {
      lassign [$iterm getAvgXY] found x y
      set best ""
      set best_distance -1
      foreach buffer $leaf_buffers {
        lassign [[$buffer findITerm Y] getAvgXY] found bx by
        set distance [expr {abs($bx - $x) + abs($by - $y)}]
        if {$best_distance < 0 || $distance < $best_distance} {
          set best $buffer
          set best_distance $distance
        }
      }
      set target [[$best findITerm Y] getNet]
      $iterm disconnect
      $iterm connect $target
      incr moved
      puts [format "Clock leaf: %s moved from %s to %s, %.1f um from its driver" \
        [[$iterm getInst] getName] [$net getName] [$target getName] \
        [expr {$best_distance / double([$block getDbUnitsPerMicron])}]]
    }
  }
  puts "Clock leaf: $moved registers moved one level down"
}
