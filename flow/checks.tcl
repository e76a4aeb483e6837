# Flow checks on a placed database: constraints, macros and supplies
source flow/kit.tcl

read_libraries
read_db $::env(CHECK_DB)
set block [ord::get_db_block]
set failures {}

# Constraints that match nothing
utl::redirectStringBegin
read_sdc $::env(SDC)
set messages [utl::redirectStringEnd]
foreach line [split $messages \n] {
  if {[regexp {WARNING STA-} $line]} {
    lappend failures "constraint: $line"
  }
}

# Unconstrained endpoints, unclocked registers, loops and missing delays
utl::redirectStringBegin
check_setup -verbose
set messages [string trim [utl::redirectStringEnd]]
if {$messages ne ""} {
  lappend failures "timing setup: $messages"
}

# Macros placed inside the core, on the manufacturing grid, apart from each other
set grid [[ord::get_db_tech] getManufacturingGrid]
set core [$block getCoreArea]
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macros $inst
  }
}
foreach inst $macros {
  set box [$inst getBBox]
  set name [$inst getName]
  if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
    lappend failures "macro $name is [$inst getPlacementStatus]"
  }
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] ||
      [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    lappend failures "macro $name leaves the core"
  }
  lassign [$inst getLocation] x y
  if {$x % $grid || $y % $grid} {
    lappend failures "macro $name is off the manufacturing grid"
  }
}
foreach first $macros {
  foreach second $macros {
    if {[$first getId] >= [$second getId]} {
      continue
    }
    set a [$first getBBox]
    set b [$second getBBox]
    if {[$a xMin] < [$b xMax] && [$b xMin] < [$a xMax] && [$a yMin] < [$b yMax] && [$b yMin] < [$a yMax]} {
      lappend failures "macros [$first getName] and [$second getName] overlap"
    }
  }
}

# Every supply pin on its net, and each net's grid in one piece. Cells are not on their
# rows before detailed placement, so the grid is judged without them.
set open_supplies 0
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    set type [[$iterm getMTerm] getSigType]
    if {$type ni {POWER GROUND}} {
      continue
    }
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne $type} {
      incr open_supplies
      if {$open_supplies <= 10} {
        lappend failures "supply pin [$inst getName]/[[$iterm getMTerm] getName] is not on a $type net"
      }
    }
  }
}
foreach net {VDD VSS} {
  utl::redirectStringBegin
  set broken [catch {check_power_grid -net $net -floorplanning}]
  set messages [utl::redirectStringEnd]
  if {$broken || ![regexp {PSM-0040} $messages]} {
    lappend failures "grid of $net: [string trim $messages]"
  }
}

foreach failure $failures {
  puts "Check failed: $failure"
}
if {$open_supplies > 10} {
  puts "Check failed: [expr {$open_supplies - 10}] more supply pins are open"
}
if {[llength $failures]} {
  exit 1
}
puts "Checks passed: constraints, timing setup, [llength $macros] macros, supplies"
