# Liberty of one corner (SS, TT or FF) for a timing session of either level

set corner $::env(HANDOFF_CORNER)
set nldm $::env(FLOW_HOME)/platforms/asap7/lib/NLDM

# The kit's SIMPLE libraries time a few outputs from output pins, its fast RVT SIMPLE
# library lacks a few arcs of the slow one, and the macros have one view for all corners
suppress_message STA 1212
suppress_message STA 1111
suppress_message STA 1140

# The SEQ libraries come from the hand-off's copies, whose clock gates pass the clock in
# shift mode
foreach vt {RVT LVT SLVT} {
  foreach group {AO_%s_211120 INVBUF_%s_220122 OA_%s_211120 SIMPLE_%s_211120} {
    set file [format asap7sc7p5t_$group ${vt}_${corner}_nldm]
    read_liberty [lindex [glob $nldm/$file.lib*] 0]
  }
  read_liberty $::env(HANDOFF_KIT)/asap7sc7p5t_SEQ_${vt}_${corner}_nldm_220123.lib
}
foreach macro {fakeregfile_128x64 fakeram7_64x256 fakeram_256x64} {
  read_liberty $nldm/$macro.lib
}

# The tile times each partition by its abstract's view of the same corner
if {$::env(HANDOFF_LEVEL) eq "tile"} {
  set view [dict get {SS slow TT typical FF fast} $corner]
  read_liberty $::env(HANDOFF_ABSTRACT)/jcp_partition_$view.lib
}
