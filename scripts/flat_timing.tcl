# Flat timing of the tile and its four partitions, run from the repository root

set flat_dir build/flat
if {[info exists ::env(FLAT_DIR)]} {
  set flat_dir $::env(FLAT_DIR)
}
foreach level {partition tile} {
  set level_dir($level) build/$level
  set variable FLAT_[string toupper $level]_DIR
  if {[info exists ::env($variable)]} {
    set level_dir($level) $::env($variable)
  }
}

# Routed netlists and extracted parasitics when the flow has written both levels'; until
# then the placed databases, with parasitics estimated from placement and ideal clocks
set routed [expr {[file exists $level_dir(partition)/final.v] && [file exists $level_dir(tile)/final.v]}]

proc session {variables command} {
  # A child session on this script, its output passed through; 1 when it fails
  set status [catch {exec env {*}$variables {*}$command [info script] >@ stdout 2>@ stderr}]
  return $status
}

# Whole run: the placed levels prepared, then one sta session a corner, so that each
# corner reads its own parasitics and no clock latency mixes two corners
if {![info exists ::env(FLAT_LEVEL)] && ![info exists ::env(FLAT_CORNER)]} {
  file mkdir $flat_dir
  if {!$routed} {
    puts "Note: no routed netlists in $level_dir(partition) and $level_dir(tile), so the placed\
      databases are timed with estimated parasitics and ideal clocks"
    foreach level {partition tile} {
      if {[session [list FLAT_LEVEL=$level] {openroad -exit -no_init -no_splash -threads 4}]} {
        puts "FLAT FAIL: the $level could not be prepared from $level_dir($level)/placed.odb"
        exit 1
      }
    }
  }
  # On the routed levels each corner is timed twice: first with ideal port references, to
  # measure the top's registers and name the one nearest their mean clock arrival
  # (written to CORNER_reference.txt), then with the port budgets counted from it
  set failed {}
  foreach corner {slow fast} {
    file delete -force $flat_dir/${corner}_reference.txt
    if {$routed && [session [list FLAT_CORNER=$corner FLAT_PROBE=1] {sta -no_init -no_splash -exit}]} {
      lappend failed $corner
    } elseif {[session [list FLAT_CORNER=$corner] {sta -no_init -no_splash -exit}]} {
      lappend failed $corner
    }
  }
  if {[llength $failed]} {
    puts "FLAT FAIL: [join $failed { and }] corner"
    exit 1
  }
  puts "FLAT PASS: setup and hold met at the slow and fast corners"
  exit 0
}

# Preparation of one placed level in openroad: its netlist without physical cells, and
# parasitics from placement with the flow's own libraries and wire models, written as
# LEVEL_slow.spef and LEVEL_fast.spef
if {[info exists ::env(FLAT_LEVEL)]} {
  set level $::env(FLAT_LEVEL)
  set ::env(LEVEL) $level
  set ::env(BUILD_DIR) $level_dir($level)
  set ::env(KIT_DIR) build/kit
  set ::env(SDC) constraints/$level.sdc
  set ::env(PARTITION_LIB_SLOW) $level_dir(partition)/abstract/jcp_partition_slow.lib
  set ::env(PARTITION_LIB_FAST) $level_dir(partition)/abstract/jcp_partition_fast.lib
  source flow/kit.tcl
  open_stage $level_dir($level)/placed.odb
  estimate_parasitics -placement -spef_file $flat_dir/$level.spef
  write_verilog -remove_cells {TAPCELL* FILLER* DECAP*} $flat_dir/$level.v
  exit 0
}

# One corner in sta
set corner $::env(FLAT_CORNER)
set code [dict get {slow SS fast FF} $corner]
set library_dir $::env(FLOW_HOME)/platforms/asap7/lib/NLDM

# The flow's libraries: every Vt flavour, LVT first, and the macros' single view. The
# messages that the flow also silences are about the kit's own libraries.
suppress_msg 1212 1111 1140
foreach vt {L R SL} {
  foreach group {AO_%VT_%C_nldm_211120.lib.gz INVBUF_%VT_%C_nldm_220122.lib.gz OA_%VT_%C_nldm_211120.lib.gz
      SEQ_%VT_%C_nldm_220123.lib SIMPLE_%VT_%C_nldm_211120.lib.gz} {
    read_liberty $library_dir/asap7sc7p5t_[string map [list %VT ${vt}VT %C $code] $group]
  }
}
foreach macro {fakeregfile_128x64 fakeram7_64x256 fakeram_256x64} {
  read_liberty $library_dir/$macro.lib
}

# Both netlists, linked flat. A missing module is an error, not a black box.
if {$routed} {
  foreach level {partition tile} {
    set netlist($level) $level_dir($level)/final.v
    set parasitics($level) $level_dir($level)/final_$corner.spef
    if {![file exists $parasitics($level)]} {
      set parasitics($level) $level_dir($level)/final.spef
    }
  }
} else {
  foreach level {partition tile} {
    set netlist($level) $flat_dir/$level.v
    set parasitics($level) $flat_dir/${level}_$corner.spef
  }
}
foreach level {partition tile} {
  foreach file [list $netlist($level) $parasitics($level)] {
    if {![file exists $file]} {
      puts "corner $corner: FAIL, no $file"
      exit 1
    }
  }
}
read_verilog $netlist(partition)
read_verilog $netlist(tile)
link_design -no_black_boxes jcp_tile

# Parasitics of the top, then of each partition copy under its instance
read_spef $parasitics(tile)
set copies {}
foreach instance [get_cells u_part*] {
  if {[get_property $instance ref_name] eq "jcp_partition"} {
    lappend copies [get_full_name $instance]
  }
}
if {[llength $copies] != 4} {
  puts "corner $corner: FAIL, [llength $copies] partition copies in the tile netlist"
  exit 1
}
foreach copy $copies {
  read_spef -path $copy $parasitics(partition)
}

# Functional mode. After the clock tree the SDC propagates the clocks itself.
set ::env(SIGNOFF_MODE) func
set ::clock_tree_built $routed

# The port budgets count from the top's register nearest the mean clock arrival of the
# top's own registers, as the sign-off's tile timing does with the partitions as blocks
# (constraints/tile.sdc, port_reference): flip-flops outside the partition copies, the
# SRAMs and clock gates left out, each at the midpoint of its early and late arrival
proc top_reference {clock} {
  set times {}
  foreach pin [all_registers -edge_triggered -rise_clock $clock -clock_pins] {
    set instance [get_cells -of_objects $pin]
    if {[string match u_part*/* [get_full_name $instance]]
        || [string match fakeram* [get_property $instance ref_name]]
        || [string match fakeregfile* [get_property $instance ref_name]]
        || [string match ICG* [get_property $instance ref_name]]} {
      continue
    }
    set late [get_property $pin arrival_max_rise]
    set early [get_property $pin arrival_min_rise]
    if {![string is double -strict $late] || ![string is double -strict $early]} {
      error "no clock arrival at [get_full_name $pin]"
    }
    lappend times [list [get_full_name $pin] [expr {0.5 * ($late + $early)}]]
  }
  if {![llength $times]} {
    error "no register of the top is clocked by $clock"
  }
  set mean [expr {[tcl::mathop::+ {*}[lmap item $times {lindex $item 1}]] / [llength $times]}]
  set best ""
  set best_off 1e30
  foreach item [lsort -index 0 $times] {
    lassign $item name time
    if {abs($time - $mean) < $best_off} {
      set best_off [expr {abs($time - $mean)}]
      set best $item
    }
  }
  return [list [lindex $best 0] [format %.2f $mean] [format %.2f [lindex $best 1]] [llength $times]]
}

set reference_file $flat_dir/${corner}_reference.txt
if {[info exists ::env(FLAT_PROBE)]} {
  set ::flat_reference(clk_core) ""
  set ::flat_reference(clk_ring) ""
  read_sdc constraints/tile.sdc
  set out [open $reference_file.part w]
  foreach clock {clk_core clk_ring} {
    if {[catch {top_reference $clock} found]} {
      puts "corner $corner: FAIL, $found"
      exit 1
    }
    lassign $found pin mean time count
    puts $out [list $clock $pin]
    puts "corner $corner: $clock budgets from $pin at $time ps, nearest the mean $mean ps\
      of the top's $count registers"
  }
  close $out
  file rename -force $reference_file.part $reference_file
  exit 0
}
if {$routed} {
  if {![file exists $reference_file]} {
    puts "corner $corner: FAIL, no $reference_file"
    exit 1
  }
  set file [open $reference_file]
  foreach line [split [string trim [read $file]] \n] {
    if {[llength $line] != 2 || [lindex $line 0] ni {clk_core clk_ring}} {
      puts "corner $corner: FAIL, unparsed line in $reference_file: $line"
      exit 1
    }
    set ::flat_reference([lindex $line 0]) [lindex $line 1]
  }
  close $file
  foreach clock {clk_core clk_ring} {
    if {![info exists ::flat_reference($clock)]} {
      puts "corner $corner: FAIL, $reference_file names no register for $clock"
      exit 1
    }
  }
}
read_sdc constraints/tile.sdc

# Reports
file mkdir $flat_dir
report_checks -path_delay max -group_path_count 20 -format full_clock_expanded > $flat_dir/${corner}_setup.rpt
report_checks -path_delay min -group_path_count 20 -format full_clock_expanded > $flat_dir/${corner}_hold.rpt
report_parasitic_annotation -report_unannotated > $flat_dir/${corner}_annotation.rpt

set setup_wns [worst_slack -max]
set setup_tns [total_negative_slack -max]
set hold_wns [worst_slack -min]
set hold_tns [total_negative_slack -min]
set clocks [expr {$routed ? "propagated clocks" : "ideal clocks, estimated parasitics"}]
set figures [format "setup WNS %.1f ps, TNS %.1f ps, hold WNS %.1f ps, TNS %.1f ps (%s)" \
  $setup_wns $setup_tns $hold_wns $hold_tns $clocks]
if {$routed} {
  puts "corner $corner: clock skew and insertion delay across the levels"
  report_clock_skew -setup
  report_clock_skew -hold
  report_clock_latency
}
if {$setup_wns < 0 || $hold_wns < 0} {
  puts "corner $corner: FAIL, $figures"
  exit 1
}
puts "corner $corner: PASS, $figures"
exit 0
