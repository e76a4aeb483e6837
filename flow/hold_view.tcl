# Hold endpoints of one corner and one mode, timed as the sign-off times them: one corner
# loaded, the SDC read in that mode, so that the port budgets take the reference register
# nearest this corner's own mean clock arrival (constraints/tile.sdc, at_mean_arrival).
# The ECO's own session loads the slow and fast corners together and takes one reference
# register for both; on the seventh pass the sign-off's fast-corner reference was clocked
# about 30 ps earlier than the flow's, and ntf_ready's paths missed hold by 7.6 ps where the
# flow read +22.1 ps. The typical corner, which the flow does not load, missed by 0.7 ps.
#
# Environment: the level's (flow/kit.tcl), and HOLD_CORNER (slow, typical or fast),
# HOLD_MODE (func or shift), HOLD_DB, HOLD_SPEF, HOLD_MARGIN (ps) and HOLD_LIST, the file
# written: one line an endpoint whose hold slack is under the margin, its pin and slack
# in ps, and a last line 'end' so that a reader can tell a whole list from a cut one;
# and HOLD_SETUP_LIST and HOLD_SETUP_LIMIT (ps): the same for the setup slack of every cell
# input pin under the limit, by which the ECO judges where a hold buffer may go.
source flow/kit.tcl

set corner $::env(HOLD_CORNER)
set ::env(SIGNOFF_MODE) $::env(HOLD_MODE)
read_libraries [list $corner]
read_db $::env(HOLD_DB)
# As in the sign-off's session: the parasitics before the SDC, whose port budgets measure
# clock arrivals, then on-chip variation, which removes the clock paths' common part
# from a check, and the recovery, removal and clock-gating checks. Without on-chip
# variation the fast shift view of the seventh pass's rebuilt tile read 1,416 partition
# inputs under 4 ps (worst -14.8 ps) that the sign-off had passed at +7.5 ps.
read_spef $::env(HOLD_SPEF)
set ::clock_tree_built 1
read_sdc $::env(SDC)
sta::set_analysis_type_cmd on_chip_variation
# With HOLD_CHECK_DERATE, the hold checks of the partition's timing view are derated by
# it: the view's hold arcs come from the partition's late arrivals alone and lack its
# internal on-chip variation (see flow/eco_repair.tcl)
if {[info exists ::env(HOLD_CHECK_DERATE)]} {
  set_timing_derate -cell_check -early $::env(HOLD_CHECK_DERATE) [get_lib_cells */jcp_partition]
}
sta::set_recovery_removal_checks_enabled 1
sta::set_gated_clk_checks_enabled 1

set margin $::env(HOLD_MARGIN)
set out [open $::env(HOLD_LIST).part w]
set count 0
foreach path_end [find_timing_paths -path_delay min -group_path_count 100000 \
    -endpoint_path_count 1 -slack_max $margin] {
  puts $out [format "%s\t%.2f" [get_full_name [$path_end pin]] [expr {[$path_end slack] * 1e12}]]
  incr count
}
puts $out end
close $out
file rename -force $::env(HOLD_LIST).part $::env(HOLD_LIST)

set limit $::env(HOLD_SETUP_LIMIT)
set out [open $::env(HOLD_SETUP_LIST).part w]
set setup_count 0
foreach pin [get_pins -hierarchical *] {
  # A register's clock pin is no data input (in shift mode it reads thousands of ps under 0)
  if {[get_property $pin direction] ne "input" || [get_property $pin is_register_clock]} {
    continue
  }
  set slack [get_property $pin slack_max]
  if {$slack ne "INF" && $slack < $limit} {
    puts $out [format "%s\t%.2f" [get_full_name $pin] $slack]
    incr setup_count
  }
}
puts $out end
close $out
file rename -force $::env(HOLD_SETUP_LIST).part $::env(HOLD_SETUP_LIST)
puts [format "Hold view %s %s: %d endpoints under %s ps, worst hold %.2f ps; %d cell inputs\
  under %s ps of setup slack, worst setup %.2f ps" $corner $::env(HOLD_MODE) $count $margin \
  [worst_slack -min] $setup_count $limit [worst_slack -max]]
