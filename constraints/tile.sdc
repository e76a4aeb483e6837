# Jerboa-CP tile (jcp_tile), times in ps and loads in fF

source /opt/signoff/sdc.tcl

# Mode: func or shift from sign-off; the flow runs without one
set mode func
if {[info exists ::env(SIGNOFF_MODE)]} {
  set mode $::env(SIGNOFF_MODE)
}

# Clocks
set core_period 943
set ring_period 8000
if {$mode eq "shift"} {
  set core_period 10000
  set ring_period 10000
}
create_clock -name clk_core -period $core_period [get_ports clk_core]
create_clock -name clk_ring -period $ring_period [get_ports clk_ring]
set_clock_uncertainty -setup 28 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

# Scan enable
if {[info exists ::env(SIGNOFF_MODE)]} {
  # scan_en is 0 in functional mode and 1 in shift. The flow leaves it free, so that
  # shift paths get their hold repair too.
  set_case_analysis [expr {$mode eq "shift" ? 1 : 0}] [get_ports scan_en]
} else {
  # In the flow scan_en is free but only ever changes for shift, which runs both clocks
  # at 10 ns. Its paths to clk_core registers get ten core cycles for setup and keep their
  # hold check at the launch edge. Its clk_core copy is not timed into clk_ring registers
  # nor the clk_ring copy into clk_core registers; each clock's registers are timed by
  # their own copy.
  set_multicycle_path -setup 10 -from [get_ports scan_en] -to [get_clocks clk_core]
  set_multicycle_path -hold 9 -from [get_ports scan_en] -to [get_clocks clk_core]
  set_false_path -from [get_clocks clk_core] -through [get_ports scan_en] -to [get_clocks clk_ring]
  set_false_path -from [get_clocks clk_ring] -through [get_ports scan_en] -to [get_clocks clk_core]
}

# Crossings between clk_core and clk_ring
# The clocks are asynchronous. Every path between them is a toggle through a jcp_sync
# synchronizer or request and answer registers that stay stable until that toggle has
# been seen, so the paths keep a bound of one core period and have no hold check.
set_max_delay -ignore_clock_latency 943 -from [get_clocks clk_ring] -to [get_clocks clk_core]
set_max_delay -ignore_clock_latency 943 -from [get_clocks clk_core] -to [get_clocks clk_ring]
set_false_path -hold -from [get_clocks clk_ring] -to [get_clocks clk_core]
set_false_path -hold -from [get_clocks clk_core] -to [get_clocks clk_ring]

# Drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [get_ports {clk_core clk_ring}]
set data_inputs [get_ports {rst_core_n rst_ring_n desc_in_* hdr_in_* ntf_ready ring_in_* scan_en scan_in*}]
set_driving_cell -lib_cell BUFx2_ASAP7_75t_L -pin Y $data_inputs
set_load 5 [all_outputs]
set_load 10 [get_ports {ntf_valid ntf_last ntf_data*}]

# On-chip variation
set_timing_derate -early 0.95
set_timing_derate -late 1.05
# The hold-off macros have only a typical view, so they get 10% each way.
set_timing_derate -cell_delay -early 0.90 [get_lib_cells */fakeram_256x64]
set_timing_derate -cell_delay -late 1.10 [get_lib_cells */fakeram_256x64]
# The partition's timing view has one table an arc, which write_timing_model fills from
# the partition's late arrivals, so an early path through it would start late: flat
# timing of the routed levels read u_part0's cn_data[250] 22.5 ps earlier at the slow
# corner and 12.3 ps earlier at the fast one than the tile on the view with the early
# derate of 0.95. The view's early derate is 0.89, which covers both.
set_timing_derate -cell_delay -early 0.89 [get_lib_cells */jcp_partition]

# Port budgets from the mean clock arrival of the top's registers. Flat timing of the tile
# with its partitions' netlists (scripts/flat_timing.tcl) links the partitions' registers
# into the top, where at_mean_arrival would count them in the mean too; it names in
# ::flat_reference the top's register nearest the mean of the top's own registers, or
# an empty name while it measures them (ideal reference).
proc port_reference {clock} {
  if {![info exists ::flat_reference($clock)]} {
    return [at_mean_arrival $clock]
  }
  if {$::flat_reference($clock) eq ""} {
    return [list -clock $clock]
  }
  return [list -clock $clock -reference_pin [get_pins $::flat_reference($clock)]]
}
set core [port_reference clk_core]
set ring [port_reference clk_ring]
set core_half [expr {0.5 * $core_period}]
set ring_half [expr {0.5 * $ring_period}]

set west_inputs [get_ports {desc_in_* hdr_in_*}]
set east_outputs [get_ports {desc_out_*}]
set stream_inputs [get_ports ntf_ready]
set stream_outputs [get_ports {ntf_valid ntf_last ntf_data*}]
set ring_inputs [get_ports {ring_in_*}]
set ring_outputs [get_ports {ring_out_*}]
set core_inputs [get_ports {rst_core_n scan_en scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7]}]
set core_outputs [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7]}]
set ring_service_inputs [get_ports {rst_ring_n scan_in[8]}]
set ring_service_outputs [get_ports {scan_out[8]}]

if {$mode eq "func"} {
  # West: the queue manager beside the tile
  set_input_delay {*}$core -max 380 $west_inputs
  # East: the egress scheduler
  set_output_delay {*}$core -max 425 $east_outputs
  # The notification stream crosses the die to the MAC
  set_input_delay {*}$core -max 515 $stream_inputs
  set_output_delay {*}$core -max 515 $stream_outputs
  set_input_delay {*}$ring -max 4000 $ring_inputs
  set_output_delay {*}$ring -max 4000 $ring_outputs
} else {
  set_input_delay {*}$core -max $core_half [concat $west_inputs $stream_inputs]
  set_output_delay {*}$core -max $core_half [concat $east_outputs $stream_outputs]
  set_input_delay {*}$ring -max $ring_half $ring_inputs
  set_output_delay {*}$ring -max $ring_half $ring_outputs
}
set_input_delay {*}$core -max $core_half $core_inputs
set_output_delay {*}$core -max $core_half $core_outputs
set_input_delay {*}$ring -max $ring_half $ring_service_inputs
set_output_delay {*}$ring -max $ring_half $ring_service_outputs
# scan_en reaches the registers of both clocks
set_input_delay {*}$ring -max $ring_half -add_delay [get_ports scan_en]

set_input_delay {*}$core -min 0 [concat $west_inputs $stream_inputs $core_inputs]
set_output_delay {*}$core -min 0 [concat $east_outputs $stream_outputs $core_outputs]
set_input_delay {*}$ring -min 0 [concat $ring_inputs $ring_service_inputs]

# Scan inputs have a budget in shift mode only. Each one reaches only SI pins of scan
# flops whose SE comes from scan_en, which is 0 in functional mode, so SI is not sampled
# there, but the kit's flops time SI at any SE. Their setup is therefore checked at the
# 10 ns shift period alone; hold stays in every mode. scripts/check_scan_ports.py proves
# the reach on the routed netlists.
if {$mode eq "func"} {
  set_false_path -setup -from [get_ports scan_in*]
}
set_input_delay {*}$ring -min 0 -add_delay [get_ports scan_en]
set_output_delay {*}$ring -min 0 [concat $ring_outputs $ring_service_outputs]
