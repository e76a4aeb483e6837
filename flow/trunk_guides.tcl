# Clock trunk guides lifted onto the trunk layers before detailed routing

proc trunk_is_buffer {inst} {
  set master [$inst getMaster]
  if {![$master isCore]} {
    return 0
  }
  if {[regexp {^(DFF|SDF|DHL|DLL)} [$master getName]]} {
    return 0
  }
  set directions {}
  foreach mterm [$master getMTerms] {
    if {[$mterm getSigType] ni {POWER GROUND}} {
      lappend directions [$mterm getIoType]
    }
  }
  return [expr {[lsort $directions] eq {INPUT OUTPUT}}]
}

proc trunk_is_clock_leaf {inst} {
  set master [$inst getMaster]
  return [expr {[$master isBlock] || [regexp {^(DFF|SDF|DHL|DLL|ASYNC_DFF)} [$master getName]]}]
}

# Clock nets from the clock ports through buffers, inverters and clock gates. A net is
# trunk when none of its loads is a register's or a macro's clock pin, the same
# definition as the rules report.
proc trunk_nets {block} {
  set queue {}
  foreach name {clk_core clk_ring} {
    set port [$block findBTerm $name]
    if {$port ne "NULL" && $port ne "" && [$port getNet] ne "NULL"} {
      lappend queue [$port getNet]
    }
  }
  set seen [dict create]
  set trunks {}
  while {[llength $queue]} {
    set net [lindex $queue end]
    set queue [lrange $queue 0 end-1]
    if {[dict exists $seen [$net getId]]} {
      continue
    }
    dict set seen [$net getId] 1
    set loads {}
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal]} {
        lappend loads [$iterm getInst]
      }
    }
    set trunk [expr {[llength $loads] > 0}]
    foreach inst $loads {
      if {[trunk_is_clock_leaf $inst]} {
        set trunk 0
      }
    }
    if {$trunk} {
      lappend trunks $net
    }
    foreach inst $loads {
      if {[trunk_is_buffer $inst] || [string match ICG* [[$inst getMaster] getName]]} {
        foreach iterm [$inst getITerms] {
          if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
            lappend queue [$iterm getNet]
          }
        }
      }
    }
  }
  return $trunks
}

# Index of the gcell that holds a coordinate; the last gcell runs to the die edge
proc trunk_gcell {grid value} {
  set index [lsearch -bisect -integer $grid $value]
  return [expr {max($index, 0)}]
}

proc trunk_gcell_span {grid index die_max} {
  set low [lindex $grid $index]
  set high [expr {$index + 1 < [llength $grid] ? [lindex $grid [expr {$index + 1}]] : $die_max}]
  return [list $low $high]
}

# A span from low to high widened by one gcell on each side, within the die
proc trunk_widen {grid low high die_max} {
  set first [expr {max([trunk_gcell $grid $low] - 1, 0)}]
  set last [expr {min([trunk_gcell $grid [expr {$high - 1}]] + 1, [llength $grid] - 1)}]
  return [list [lindex [trunk_gcell_span $grid $first $die_max] 0] \
    [lindex [trunk_gcell_span $grid $last $die_max] 1]]
}

set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
set die [$block getDieArea]
set gcell_grid [$block getGCellGrid]
set grid_x [$gcell_grid getGridX]
set grid_y [$gcell_grid getGridY]

# Target layer for each routing layer below the trunk layers, by preferred direction
set trunk_bottom [[$tech findLayer [lindex $clock_layers 0]] getRoutingLevel]
set trunk_top [[$tech findLayer [lindex $clock_layers 1]] getRoutingLevel]
set trunk_target [dict create]
foreach name $clock_layers {
  set layer [$tech findLayer $name]
  dict set trunk_target [$layer getDirection] $layer
}
set layer_by_level [dict create]
foreach layer [$tech getLayers] {
  if {[$layer getType] eq "ROUTING"} {
    dict set layer_by_level [$layer getRoutingLevel] $layer
  }
}

set trunks [trunk_nets $block]
set changed_nets 0
set moved_guides 0
set added_guides 0
set widened_guides 0
foreach net $trunks {
  set boxes [dict create]
  set moved 0
  set widened 0

  # FastRoute treats the clock layer range as a preference and leaves trunk stretches on
  # M2 to M4 where the trunk layers are full. Those guides move to the trunk layer of the
  # same direction, and the pin guides on M1 stay.
  foreach guide [$net getGuides] {
    set layer [$guide getLayer]
    set via_layer [$guide getViaLayer]
    set level [$layer getRoutingLevel]
    if {$level > 1 && $level < $trunk_bottom} {
      set layer [dict get $trunk_target [$layer getDirection]]
      set via_layer $layer
      incr moved
    }
    set box [$guide getBox]
    set x_low [$box xMin]
    set y_low [$box yMin]
    set x_high [$box xMax]
    set y_high [$box yMax]
    # A trunk-layer guide one gcell wide can lie on a supply strap that fills that gcell's
    # tracks; the router then leaves the guide for a lower layer. On the fourth pass the
    # partition's remaining M4 stretches lay under its M6 straps and the tile's M5 stretches
    # beside an M7 strap bundle, inside such gcells. The guide is widened by one gcell on
    # each side across the layer's direction, so that the trunk can pass beside the strap.
    set level [$layer getRoutingLevel]
    if {$level >= $trunk_bottom && $level <= $trunk_top} {
      if {[$layer getDirection] eq "HORIZONTAL"} {
        lassign [trunk_widen $grid_y $y_low $y_high [$die yMax]] y_low y_high
      } else {
        lassign [trunk_widen $grid_x $x_low $x_high [$die xMax]] x_low x_high
      }
      if {$x_low != [$box xMin] || $y_low != [$box yMin] || $x_high != [$box xMax] || $y_high != [$box yMax]} {
        incr widened
      }
    }
    set key [list [$layer getName] $x_low $y_low $x_high $y_high]
    if {![dict exists $boxes $key]} {
      dict set boxes $key [list $layer $via_layer [$guide isCongested] [$guide isConnectedToTerm]]
    }
  }

  # Pin stacks
  # Every layer from the pin up to the top trunk layer, in each gcell that the pin
  # touches, so that the router can come down to the buffers.
  set pins {}
  foreach iterm [$net getITerms] {
    set bottom $trunk_top
    foreach mpin [[$iterm getMTerm] getMPins] {
      foreach shape [$mpin getGeometry] {
        set shape_layer [$shape getTechLayer]
        if {$shape_layer ne "NULL" && [$shape_layer getType] eq "ROUTING"} {
          set bottom [expr {min($bottom, [$shape_layer getRoutingLevel])}]
        }
      }
    }
    lappend pins [list [$iterm getBBox] $bottom]
  }
  foreach bterm [$net getBTerms] {
    foreach bpin [$bterm getBPins] {
      foreach shape [$bpin getBoxes] {
        lappend pins [list $shape [[$shape getTechLayer] getRoutingLevel]]
      }
    }
  }
  set added 0
  foreach pin $pins {
    lassign $pin pin_box bottom
    for {set column [trunk_gcell $grid_x [$pin_box xMin]]} \
        {$column <= [trunk_gcell $grid_x [expr {[$pin_box xMax] - 1}]]} {incr column} {
      lassign [trunk_gcell_span $grid_x $column [$die xMax]] x_low x_high
      for {set row [trunk_gcell $grid_y [$pin_box yMin]]} \
          {$row <= [trunk_gcell $grid_y [expr {[$pin_box yMax] - 1}]]} {incr row} {
        lassign [trunk_gcell_span $grid_y $row [$die yMax]] y_low y_high
        for {set level $bottom} {$level <= $trunk_top} {incr level} {
          set layer [dict get $layer_by_level $level]
          set via_layer [dict get $layer_by_level [expr {min($level + 1, $trunk_top)}]]
          set key [list [$layer getName] $x_low $y_low $x_high $y_high]
          if {![dict exists $boxes $key]} {
            dict set boxes $key [list $layer $via_layer 0 1]
            incr added
          }
        }
      }
    }
  }

  if {$moved == 0 && $added == 0 && $widened == 0} {
    continue
  }
  foreach guide [$net getGuides] {
    odb::dbGuide_destroy $guide
  }
  dict for {key value} $boxes {
    lassign $key name x_low y_low x_high y_high
    lassign $value layer via_layer congested on_term
    set guide [odb::dbGuide_create $net $layer $via_layer [odb::new_Rect $x_low $y_low $x_high $y_high] $congested]
    $guide setIsConnectedToTerm $on_term
  }
  incr changed_nets
  incr moved_guides $moved
  incr added_guides $added
  incr widened_guides $widened
}
puts "Trunk guides: [llength $trunks] trunk nets, $changed_nets changed, $moved_guides guides moved\
  onto [join $clock_layers { and }], $widened_guides guides widened by a gcell on each side,\
  $added_guides pin guides added"
