# Worst setup path at SS and hold path at FF on clk_core between the top's registers, from the top's
# registers into the partitions and from the partitions into the top's registers, with
# the clock reconvergence pessimism credit of each. One corner a session (CLOCK_CORNER),
# reports in CLOCK_PATHS_DIR.

set corner $::env(CLOCK_CORNER)
set code [dict get {slow SS fast FF} $corner]
set side [dict get {slow max fast min} $corner]
set out_dir $::env(CLOCK_PATHS_DIR)
file mkdir $out_dir

set ::env(LEVEL) tile
set ::env(BUILD_DIR) build/tile
set ::env(KIT_DIR) build/kit
set ::env(SDC) constraints/tile.sdc
foreach view {slow typical fast} {
  set ::env(PARTITION_LIB_[string toupper $view]) build/partition/abstract/jcp_partition_$view.lib
}
set ::env(SIGNOFF_MODE) func
source flow/kit.tcl

read_libraries [list $corner]
read_db build/tile/final.odb
read_spef build/signoff/tile/parasitics/$code.spef
set ::clock_tree_built 1
read_sdc $::env(SDC)
sta::set_analysis_type_cmd on_chip_variation

# Groups
set top_registers [all_registers -clock clk_core -edge_triggered]
set top_clocks [all_registers -clock clk_core -edge_triggered -clock_pins]
set partition_inputs {}
set partition_outputs {}
foreach instance [get_cells u_part*] {
  foreach pin [get_pins [get_full_name $instance]/*] {
    if {[regexp {/(clk_.*|VDD|VSS)$} [get_full_name $pin]]} {
      continue
    }
    if {[get_property $pin direction] eq "input"} {
      lappend partition_inputs $pin
    } else {
      lappend partition_outputs $pin
    }
  }
}
if {![llength $top_registers] || ![llength $partition_inputs] || ![llength $partition_outputs]} {
  puts "CLOCK PATHS FAIL: a group is empty"
  exit 1
}

set summary [open $out_dir/$code.tsv w]
puts $summary "group\tslack_ps\tcrpr_ps\tstartpoint\tendpoint"
foreach {group from to} [list \
    top_to_top $top_clocks $top_registers \
    top_to_partition $top_clocks $partition_inputs \
    partition_to_top $partition_outputs $top_registers] {
  set paths [find_timing_paths -from $from -to $to -path_delay $side -group_path_count 1]
  if {![llength $paths]} {
    puts "CLOCK PATHS FAIL: $code: no $group path"
    exit 1
  }
  # The path objects do not survive the report below
  set slack [expr {[[lindex $paths 0] slack] * 1e12}]
  set report $out_dir/${code}_$group.rpt
  report_checks -from $from -to $to -path_delay $side -format full_clock_expanded \
    -fields {slew cap} -digits 4 > $report
  set text [read [set file [open $report]]]
  close $file
  # The credit is printed only where the two clock paths share buffers
  set crpr 0.0
  if {[regexp {(-?[0-9.]+)\s+-?[0-9.]+\s+clock reconvergence pessimism} $text all credit]} {
    set crpr $credit
  }
  if {![regexp {Startpoint: (\S+)} $text all start] || ![regexp {Endpoint: (\S+)} $text all end]} {
    puts "CLOCK PATHS FAIL: $report has no path"
    exit 1
  }
  puts $summary [format "%s\t%.2f\t%.2f\t%s\t%s" $group $slack $crpr $start $end]
}
close $summary
puts "CLOCK PATHS: $code written to $out_dir"
