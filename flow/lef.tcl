# Abstract LEF of a level's final database, for the hand-off views
read_db $::env(LEF_DB)
write_abstract_lef -bloat_occupied_layers $::env(LEF_OUT)

# The bloated abstract covers the whole of M7, which would hide the tracks kept free for
# the chip's own routing. M7's blockage is written again as strips between those tracks,
# each kept one spacing clear of a track's wire.
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set m7 [$tech findLayer M7]
set dbu [$tech getDbUnitsPerMicron]
set die [$block getDieArea]
set clearance [expr {[$m7 getWidth] / 2 + [$m7 getSpacing]}]
set tracks {}
foreach obstruction [$block getObstructions] {
  set box [$obstruction getBBox]
  if {[$box getTechLayer] eq $m7 && [$box yMin] <= [$die yMin] && [$box yMax] >= [$die yMax]} {
    lappend tracks [expr {([$box xMin] + [$box xMax]) / 2}]
  }
}
if {[llength $tracks] == 0} {
  puts "LEF: no reserved M7 track in [$block getName], M7 stays fully blocked"
  exit 0
}
set tracks [lsort -integer $tracks]
set strips {}
set west [$die xMin]
foreach track $tracks {
  set east [expr {$track - $clearance}]
  if {$east > $west} {
    lappend strips [format "     RECT  %.3f %.3f %.3f %.3f ;" [expr {double($west) / $dbu}] \
      [expr {double([$die yMin]) / $dbu}] [expr {double($east) / $dbu}] [expr {double([$die yMax]) / $dbu}]]
  }
  set west [expr {$track + $clearance}]
}
if {$west < [$die xMax]} {
  lappend strips [format "     RECT  %.3f %.3f %.3f %.3f ;" [expr {double($west) / $dbu}] \
    [expr {double([$die yMin]) / $dbu}] [expr {double([$die xMax]) / $dbu}] [expr {double([$die yMax]) / $dbu}]]
}

set file [open $::env(LEF_OUT)]
set text [read $file]
close $file
set pattern {(    LAYER M7 ;\n)     RECT [^\n]*\n}
if {[regsub $pattern $text "\\1[join $strips \n]\n" text] != 1} {
  error "LEF: no single M7 blockage in $::env(LEF_OUT) to split"
}
set file [open $::env(LEF_OUT) w]
puts -nonewline $file $text
close $file
puts "LEF: M7 blockage split into [llength $strips] strips around [llength $tracks] free tracks"
