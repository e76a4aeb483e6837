# Placement padding of the manufacturability rules, from the kit's cell views.
# Sourced by every session that places cells, because the padding is not kept in the database.

# Cells with five or more signal pins, the clock pin included, get one site on each side
set padded_masters {}
foreach library [[ord::get_db] getLibs] {
  foreach master [$library getMasters] {
    if {![$master isCore]} {
      continue
    }
    set signal_pins 0
    foreach mterm [$master getMTerms] {
      if {[$mterm getSigType] ni {POWER GROUND}} {
        incr signal_pins
      }
    }
    if {$signal_pins >= 5} {
      lappend padded_masters [$master getName]
    }
  }
}
set_placement_padding -masters $padded_masters -left 1 -right 1
puts "Rules: [llength $padded_masters] cell types padded by one site on each side"
