# Jerboa-CP partition (jcp_partition), times in ps and loads in fF

source /opt/signoff/sdc.tcl

# Mode: func or shift from sign-off; the flow runs without one
set mode func
if {[info exists ::env(SIGNOFF_MODE)]} {
  set mode $::env(SIGNOFF_MODE)
}

# clk_core
set period 943
if {$mode eq "shift"} {
  set period 10000
}
create_clock -name clk_core -period $period [get_ports clk_core]
set_clock_uncertainty -setup 28 [get_clocks clk_core]
set_clock_uncertainty -hold 8 [get_clocks clk_core]
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

# Scan enable
if {[info exists ::env(SIGNOFF_MODE)]} {
  # scan_en is 0 in functional mode and 1 in shift. The flow leaves it free, so that
  # shift paths get their hold repair too.
  set_case_analysis [expr {$mode eq "shift" ? 1 : 0}] [get_ports scan_en]
} else {
  # In the flow scan_en is free but only ever changes for shift, which runs at 10 ns, so
  # its paths get ten core cycles for setup and keep their hold check at the launch edge.
  set_multicycle_path -setup 10 -from [get_ports scan_en]
  set_multicycle_path -hold 9 -from [get_ports scan_en]
}

# Drivers and loads
# No driver is set while the timing views are written, because write_timing_model would
# add its delay to every arc of the abstract; the tile's own drivers stand in for it there.
set data_inputs [get_ports {rst_core_n desc_in_* hdr_in_* cn_grant cn_drop cfg_valid cfg_write cfg_addr* cfg_wdata* scan_en scan_in*}]
if {![info exists ::env(TIMING_VIEW)]} {
  set_driving_cell -lib_cell BUFx2_ASAP7_75t_L -pin Y $data_inputs
  set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [get_ports clk_core]
}
set_load 5 [all_outputs]

# On-chip variation
set_timing_derate -early 0.95
set_timing_derate -late 1.05
# The macros have only a typical view, so they get 10% each way.
set_timing_derate -cell_delay -early 0.90 [get_lib_cells {*/fakeregfile_128x64 */fakeram7_64x256}]
set_timing_derate -cell_delay -late 1.10 [get_lib_cells {*/fakeregfile_128x64 */fakeram7_64x256}]

# Port budgets from the mean clock arrival
set outside [at_mean_arrival clk_core]
set half [expr {0.5 * $period}]

set west_inputs [get_ports {desc_in_* hdr_in_*}]
set east_outputs [get_ports {desc_out_*}]
set strip_inputs [get_ports {rst_core_n cn_grant cn_drop cfg_valid cfg_write cfg_addr* cfg_wdata* scan_en scan_in*}]
set strip_outputs [get_ports {cn_req cn_source* cn_valid cn_last cn_data* cfg_rvalid cfg_rdata* scan_out*}]

if {$mode eq "func"} {
  # West inputs: 380 ps outside the tile and 100 ps of top buffer and wire
  set_input_delay {*}$outside -max 480 $west_inputs
  # East outputs: 425 ps outside the tile and 100 ps through the strip
  set_output_delay {*}$outside -max 525 $east_outputs
  set_input_delay {*}$outside -max $half $strip_inputs
  set_output_delay {*}$outside -max $half $strip_outputs
  # Scan inputs arrive later than half the period: the tile's own budget is half the
  # period at its port, and the strip adds up to about 70 ps to the first partition. The
  # kit's scan flops time SI at scan_en = 0 too, so these paths are timed in this mode.
  set_input_delay {*}$outside -max [expr {$half + 120}] [get_ports scan_in*]
} else {
  set_input_delay {*}$outside -max $half [concat $west_inputs $strip_inputs]
  set_output_delay {*}$outside -max $half [concat $east_outputs $strip_outputs]
}
set_input_delay {*}$outside -min 0 [concat $west_inputs $strip_inputs]
set_output_delay {*}$outside -min 0 [concat $east_outputs $strip_outputs]
