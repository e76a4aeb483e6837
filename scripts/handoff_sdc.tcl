# Plain SDC of one level, mode and corner, written back from a session that loads the
# committed constraints as sign-off does

source scripts/handoff_libs.tcl
read_db $::env(HANDOFF_DB)
read_spef $::env(HANDOFF_SPEF)

# Sign-off's view of the mode
set mode $::env(HANDOFF_MODE)
set ::env(SIGNOFF_MODE) $mode
set ::env(SIGNOFF_CORNER) $corner
set ::env(SIGNOFF_ROLE) [dict get {SS slow TT typical FF fast} $corner]
set ::clock_tree_built 1
source constraints/$::env(HANDOFF_LEVEL).sdc
foreach clock [all_clocks] {
  if {![$clock is_virtual]} {
    set_propagated_clock $clock
  }
}

# The port delays count from the register nearest the mean clock arrival, and that
# register differs between corners, so every corner gets its own file.
set body $::env(HANDOFF_SDC).body
write_sdc -no_timestamp -digits 6 $body
set input [open $body]
set text [read $input]
close $input
file delete $body

set output [open $::env(HANDOFF_SDC) w]
puts $output "# jcp_$::env(HANDOFF_LEVEL), mode $mode, corner $corner ($::env(SIGNOFF_ROLE))"
puts $output "# Written by write_sdc from constraints/$::env(HANDOFF_LEVEL).sdc; times in ps and loads in fF,"
puts $output "# the units of the kit's Liberty. Time it with the SPEF read in, recovery, removal and"
puts $output "# clock-gating checks enabled, and the SEQ libraries from the hand-off's kit folder, whose"
puts $output "# clock gates pass the clock while scan_en is held at 1."
puts -nonewline $output $text
close $output
