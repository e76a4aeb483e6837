# Clock trunk nets, by the rules report's definition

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
