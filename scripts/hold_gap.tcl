# Fast-corner hold slack at every input of the partition copies, flat (in sta, after
# scripts/flat_timing.tcl, HOLD_GAP_SIDE=flat) or on the partition's timing view as
# sign-off times the tile (in openroad, HOLD_GAP_SIDE=view), plain and with the hold ECO's
# derate on the view's hold checks (HOLD_CHECK_DERATE); scripts/hold_gap.py compares the
# two tables

proc partition_inputs {} {
  set pins {}
  foreach instance [get_cells u_part*] {
    foreach pin [get_pins [get_full_name $instance]/*] {
      set name [get_full_name $pin]
      # The view's supply pins are inputs too
      if {[get_property $pin direction] eq "input" && ![regexp {/(clk_.*|VDD|VSS)$} $name]} {
        lappend pins $pin
      }
    }
  }
  return $pins
}

file mkdir build/hold_gap
set side $::env(HOLD_GAP_SIDE)

if {$side eq "flat"} {
  # The flat check's own session, kept open past its last line
  set ::env(FLAT_CORNER) fast
  rename exit flat_exit
  proc exit {{status 0}} {
    if {$status} {
      flat_exit $status
    }
  }
  source scripts/flat_timing.tcl
  set out [open build/hold_gap/flat.tsv w]
  foreach pin [partition_inputs] {
    set ends [find_timing_paths -through $pin -path_delay min -group_path_count 1]
    if {![llength $ends]} {
      puts $out "[get_full_name $pin]\tuntimed"
      continue
    }
    set end [lindex $ends 0]
    puts $out [format "%s\t%.3f\t%s" [get_full_name $pin] [expr {[$end slack] * 1e12}] \
      [get_full_name [$end pin]]]
  }
  close $out
  flat_exit 0
}

# The view side, set up as flow/hold_view.tcl does for the fast functional view
source flow/kit.tcl
set ::env(SIGNOFF_MODE) func
read_libraries [list fast]
read_db build/tile/final.odb
read_spef build/signoff/tile/parasitics/FF.spef
set ::clock_tree_built 1
read_sdc $::env(SDC)
sta::set_analysis_type_cmd on_chip_variation
sta::set_recovery_removal_checks_enabled 1
sta::set_gated_clk_checks_enabled 1

set pins [partition_inputs]
foreach pin $pins {
  set plain([get_full_name $pin]) [get_property $pin slack_min]
}
set_timing_derate -cell_check -early $::env(HOLD_CHECK_DERATE) [get_lib_cells */jcp_partition]
set out [open build/hold_gap/view.tsv w]
foreach pin $pins {
  set name [get_full_name $pin]
  puts $out "$name\t$plain($name)\t[get_property $pin slack_min]"
}
close $out
