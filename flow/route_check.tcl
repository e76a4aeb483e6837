# Nets that the detailed router left without a wire, and nets without global-route guides.
# The detailed router routes a net only along its guides, and a net that has none is left
# unrouted without an error or a marker: on the seventh pass's tile two nets in front of
# new hold buffers came out of the ECO's incremental global route with no guides, and a
# third lost its guides with the ECO's database and its wire in the clean-up stage. The
# sign-off's opens check found all three.

# Signal nets with two or more pins
proc routed_signal_nets {} {
  set nets {}
  foreach net [[ord::get_db_block] getNets] {
    if {[$net isSpecial] || [$net getSigType] in {POWER GROUND}} {
      continue
    }
    if {[llength [$net getITerms]] + [llength [$net getBTerms]] >= 2} {
      lappend nets $net
    }
  }
  return $nets
}

# Names of the nets with two or more pins and no wire
proc unrouted_nets {} {
  set names {}
  foreach net [routed_signal_nets] {
    if {[$net getWire] eq "NULL"} {
      lappend names [$net getName]
    }
  }
  return $names
}

# Names of the given nets (database objects) that have two or more pins and no guides
proc unguided_nets {nets} {
  set names {}
  foreach net $nets {
    if {[llength [$net getITerms]] + [llength [$net getBTerms]] >= 2 && ![llength [$net getGuides]]} {
      lappend names [$net getName]
    }
  }
  return $names
}

# Guides for every net from a global route from scratch. Wires stay as they are, and the
# detailed router then routes only the nets that have none.
proc guide_all_nets {report} {
  foreach net [[ord::get_db_block] getNets] {
    $net clearGuides
  }
  global_route -congestion_iterations 100 -allow_congestion -congestion_report_file $report
}

# The stage's own check: an error naming the nets without a wire
proc require_routed {stage} {
  set names [unrouted_nets]
  if {[llength $names]} {
    error "ROUTE FAIL ($stage): [llength $names] nets with two or more pins have no wire:\
      [lrange $names 0 19]"
  }
  puts "ROUTE PASS ($stage): every signal net with two or more pins has a wire"
}
