# Trunk buffers and clock gates clear of the M5 straps
# A trunk net reaches its buffer's M1 pin by a via stack, and at both levels that stack
# passes M5, whose vertical straps block it where a pin lies under one. Such a cell is
# moved a few sites along its row, and every trunk cell is then held FIRM, so that later
# legalization moves its neighbours instead.

source flow/trunk_nets.tcl

proc trunk_cells_align {block} {
  set tech [[ord::get_db] getTech]
  set units [$block getDbUnitsPerMicron]
  set clearance [expr {int(0.1 * $units)}]
  set halo [expr {2 * $units}]

  # M5 strap shapes, widened by the clearance
  set straps {}
  foreach net [$block getNets] {
    if {[$net getSigType] ni {POWER GROUND}} {
      continue
    }
    foreach swire [$net getSWires] {
      foreach box [$swire getWires] {
        if {![$box isVia] && [[$box getTechLayer] getName] eq "M5"} {
          lappend straps [list [expr {[$box xMin] - $clearance}] [$box yMin] \
            [expr {[$box xMax] + $clearance}] [$box yMax]]
        }
      }
    }
  }
  if {![llength $straps]} {
    error "no M5 supply straps found"
  }

  # Trunk cells and the pins on their trunk nets
  set trunk_ids [dict create]
  foreach net [trunk_nets $block] {
    dict set trunk_ids [$net getId] 1
  }
  set cells [dict create]
  foreach id [dict keys $trunk_ids] {
    set net [odb::dbNet_getNet $block $id]
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {[[$inst getMaster] isBlock]} {
        continue
      }
      dict lappend cells [$inst getName] [$iterm getBBox]
    }
  }

  # Fixed cells and macro halos that a moved cell must not touch
  set fixed {}
  foreach inst [$block getInsts] {
    set box [$inst getBBox]
    if {[[$inst getMaster] isBlock]} {
      lappend fixed [list [expr {[$box xMin] - $halo}] [expr {[$box yMin] - $halo}] \
        [expr {[$box xMax] + $halo}] [expr {[$box yMax] + $halo}]]
    } elseif {[$inst isFixed]} {
      lappend fixed [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
  }

  set site [[lindex [$block getRows] 0] getSite]
  set site_width [$site getWidth]
  set core [$block getCoreArea]
  set moved 0
  set stuck {}
  dict for {name pins} $cells {
    set inst [$block findInst $name]
    set box [$inst getBBox]
    set found ""
    foreach step {0 1 -1 2 -2 3 -3 4 -4 5 -5 6 -6 7 -7 8 -8 9 -9 10 -10} {
      set shift [expr {$step * $site_width}]
      set x_low [expr {[$box xMin] + $shift}]
      set x_high [expr {[$box xMax] + $shift}]
      if {$x_low < [$core xMin] || $x_high > [$core xMax]} {
        continue
      }
      set clear 1
      foreach pin $pins {
        foreach strap $straps {
          lassign $strap s_x_low s_y_low s_x_high s_y_high
          if {[$pin xMax] + $shift > $s_x_low && [$pin xMin] + $shift < $s_x_high &&
              [$pin yMax] > $s_y_low && [$pin yMin] < $s_y_high} {
            set clear 0
            break
          }
        }
        if {!$clear} {
          break
        }
      }
      if {$clear && $step != 0} {
        foreach other $fixed {
          lassign $other o_x_low o_y_low o_x_high o_y_high
          if {$x_high > $o_x_low && $x_low < $o_x_high && [$box yMax] > $o_y_low && [$box yMin] < $o_y_high} {
            set clear 0
            break
          }
        }
      }
      if {$clear} {
        set found $shift
        break
      }
    }
    if {$found eq ""} {
      lappend stuck $name
    } elseif {$found != 0} {
      lassign [$inst getLocation] x y
      $inst setLocation [expr {$x + $found}] $y
      incr moved
    }
  }

  # Held cells stay off each other: a moved cell overlapping another trunk cell is left
  # to the legalizer
  set taken [dict create]
  set held 0
  foreach name [lsort [dict keys $cells]] {
    set inst [$block findInst $name]
    set box [$inst getBBox]
    set row [$box yMin]
    set overlap 0
    if {[dict exists $taken $row]} {
      foreach span [dict get $taken $row] {
        if {[$box xMax] > [lindex $span 0] && [$box xMin] < [lindex $span 1]} {
          set overlap 1
        }
      }
    }
    if {$overlap} {
      lappend stuck $name
      continue
    }
    dict lappend taken $row [list [$box xMin] [$box xMax]]
    $inst setPlacementStatus FIRM
    incr held
  }
  puts "Trunk cells: [dict size $cells] cells on [dict size $trunk_ids] trunk nets, $moved moved\
    clear of the M5 straps, $held held, [llength $stuck] left to the legalizer[expr {[llength $stuck] ? " ([lrange $stuck 0 4])" : ""}]"
}
