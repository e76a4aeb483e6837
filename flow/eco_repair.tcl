# ECO on the routed database with incremental routing, in one of two modes:
# - the trial repair (ECO_MODE=repair, beside the chain): slew, clock slew, setup and hold
#   repaired on extracted parasitics after the SRAM clock check (flow/eco.tcl);
# - the hold stage of the chain (ECO_MODE=hold): hold buffers where the threshold-voltage
#   swaps (flow/eco_vt.tcl) left hold below its margin, for instance a partition's output
#   that reaches a top register with no cell between them to swap.
source flow/kit.tcl

set eco_mode [expr {[info exists ::env(ECO_MODE)] ? $::env(ECO_MODE) : "repair"}]
set input_stage [dict get {repair eco hold eco_vt} $eco_mode]
set output_stage [dict get {repair eco_repair hold eco_hold} $eco_mode]
set ::clock_tree_built 1
open_stage $build_dir/$input_stage.odb
source flow/rules.tcl

set block [ord::get_db_block]
set reports $build_dir/reports
file mkdir $reports
file delete -force $reports/${output_stage}_drc.rpt

# Extraction reorders the wires that it reads and loses the router's patches, so the routed
# database is extracted in a session of its own and this one reads the SPEF
set extraction [join [list \
  "read_db $build_dir/$input_stage.odb" \
  "define_process_corner -ext_model_index 0 X" \
  "extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules" \
  "write_spef $build_dir/${output_stage}_before.spef"] \n]
exec openroad -exit -no_init -no_splash -threads [ord::thread_count] -log $build_dir/${output_stage}_extract.log \
  << $extraction > /dev/null

# Placement estimates first, so that repair_design has a source for the nets that it
# changes; the extracted parasitics then take over every net
estimate_parasitics -placement
foreach corner {slow fast} {
  read_spef -corner $corner $build_dir/${output_stage}_before.spef
}

# Sign-off holds registers' clock pins to 60 ps at the typical corner, which the flow does
# not load. The slow corner's slew is never lower, so it stands in with the same limit.
set clock_slew_limit 60

proc corner_slew {pin corner} {
  set scenes [sta::find_scenes $corner]
  set vertex [lindex [$pin vertices] 0]
  return [expr {max([$vertex slew_scenes_string rise $scenes max 0 2],
    [$vertex slew_scenes_string fall $scenes max 0 2])}]
}

# Clock pins of registers and SRAMs. A partition's clock pin hangs on a balanced feed of
# its own, which the ECO leaves alone.
proc register_clock_pins {} {
  global macro_masters
  set pins {}
  foreach pin [all_registers -clock_pins] {
    set master [[sta::sta_to_db_inst [get_cells -of_objects $pin]] getMaster]
    if {![$master isBlock] || [$master getName] in $macro_masters} {
      lappend pins $pin
    }
  }
  return $pins
}

proc violation_count {report} {
  set file [open $report]
  set count [regexp -all {\(VIOLATED\)} [read $file]]
  close $file
  return $count
}

proc report_figures {stage} {
  global reports clock_slew_limit output_stage
  foreach corner {slow fast} {
    set scene [sta::find_scene $corner]
    set setup [expr {[sta::worst_slack_scene $scene max] * 1e12}]
    set tns [expr {[sta::total_negative_slack_scene_cmd $scene max] * 1e12}]
    set hold [expr {[sta::worst_slack_scene $scene min] * 1e12}]
    set prefix $reports/${output_stage}_${stage}_$corner
    report_check_types -scenes $corner -max_slew -violators > ${prefix}_slew.rpt
    report_check_types -scenes $corner -max_capacitance -violators > ${prefix}_capacitance.rpt
    set worst_pin ""
    set worst_slew 0
    set over 0
    foreach pin [register_clock_pins] {
      set slew [corner_slew $pin $corner]
      if {$slew > $clock_slew_limit} {
        incr over
      }
      if {$slew > $worst_slew} {
        set worst_slew $slew
        set worst_pin [get_full_name $pin]
      }
    }
    puts [format "ECO %s, %s: setup %.1f ps (TNS %.1f ps), hold %.1f ps, %d slew and %d\
      capacitance violations, %d clock pins over %d ps, worst %.1f ps at %s" $stage $corner \
      $setup $tns $hold [violation_count ${prefix}_slew.rpt] \
      [violation_count ${prefix}_capacitance.rpt] $over $clock_slew_limit $worst_slew $worst_pin]
  }
  report_checks -path_delay max -group_path_count 10 -format full_clock_expanded \
    -fields {slew cap fanout} > $reports/${output_stage}_${stage}_setup.rpt
  report_checks -path_delay min -group_path_count 10 -format full_clock_expanded \
    -fields {slew cap fanout} > $reports/${output_stage}_${stage}_hold.rpt
}

report_figures before

# Registers far from their leaf buffer, whose clock pins are over the limit. The hold
# stage leaves them: with eight such flops' clock buffers its detailed route of the
# sixth pass's partition stalled at 400 M1 and M2 spacing violations.
set clock_loads {}
foreach pin [expr {$eco_mode eq "repair" ? [register_clock_pins] : {}}] {
  if {[corner_slew $pin slow] > $clock_slew_limit} {
    lappend clock_loads $pin
  }
}

# With nothing to repair, the routed database goes on as it is
# The hold stage keeps the swaps' margins (flow/eco_vt.tcl) and leaves slew and setup alone
set setup_margin [expr {$eco_mode eq "repair" ? 5 : 2}]
set hold_margin [expr {$eco_mode eq "repair" ? 8 : 1}]
proc worst_slack_ps {min_max} {
  set worst 1e30
  foreach corner {slow fast} {
    set slack [expr {[sta::worst_slack_scene [sta::find_scene $corner] $min_max] * 1e12}]
    set worst [expr {min($worst, $slack)}]
  }
  return $worst
}
set electrical_clean [expr {$eco_mode eq "hold" || ([sta::max_slew_violation_count] == 0
  && [sta::max_capacitance_violation_count] == 0)}]
set setup_clean [expr {$eco_mode eq "hold" || [worst_slack_ps max] >= $setup_margin}]
set port_check [expr {$eco_mode eq "hold" && $level eq "tile"}]
if {$electrical_clean && ![llength $clock_loads] && $setup_clean && !$port_check
    && [worst_slack_ps min] >= $hold_margin} {
  puts "ECO: nothing to repair, the routed database is kept as it is"
  save_stage $output_stage
  exit
}

# Cells and connections before the repair
proc net_connections {net} {
  set pins {}
  foreach iterm [$net getITerms] {
    lappend pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
  }
  foreach bterm [$net getBTerms] {
    lappend pins [$bterm getName]
  }
  return [lsort $pins]
}

proc inst_state {inst} {
  return [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
}

set old_insts [dict create]
foreach inst [$block getInsts] {
  dict set old_insts [$inst getName] [inst_state $inst]
}
set old_nets [dict create]
foreach net [$block getNets] {
  if {![$net isSpecial]} {
    dict set old_nets [$net getName] [net_connections $net]
  }
}

# Each of those registers gets a clock buffer of its own beside its clock pin. They go in
# before the global route, which then routes their nets: put in during the incremental
# session, their nets had no global route and setup repair stopped on them (GRT-0703).
set clock_buffer BUFx4_ASAP7_75t_L
set index 0
foreach pin $clock_loads {
  set iterm [sta::sta_to_db_pin $pin]
  lassign [$iterm getAvgXY] found x y
  set location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]]
  puts "ECO: [get_full_name $pin] ([format %.1f [corner_slew $pin slow]] ps) gets a clock\
    buffer on [get_full_name [get_nets -of_objects $pin]]"
  # Without names of its own, insert_buffer crashes while it names the new cell
  insert_buffer -buffer_cell $clock_buffer -load_pins $pin -location $location \
    -buffer_name eco_clock_buffer_$index -net_name eco_clock_net_$index
  incr index
}

# Repair with the global router following the changed nets, as in the global-route stage.
# The guides in the database leave some nets' global routes short of a pin, and the
# resizer stops on them (RSZ-0074), so the global routes are rebuilt from the wires.
set_global_routing_layer_adjustment [join $signal_layers -] 0.2
if {$level eq "partition"} {
  set_global_routing_layer_adjustment M2 0.6
  set_global_routing_layer_adjustment M3 0.4
}
set_macro_extension 2
foreach net [$block getNets] {
  $net clearGuides
}
global_route -congestion_report_file $reports/${output_stage}_congestion.rpt
global_route -start_incremental

if {$eco_mode eq "repair"} {
  repair_design
}

# The setup margin covers the difference between this extraction and sign-off's. Setup
# repair can still stop with GRT-0703 on a global route rebuilt from wires; what it
# mended until then stays, and hold repair goes on.
if {$eco_mode eq "repair"} {
  if {[catch {repair_timing -setup -setup_margin $setup_margin -repair_tns 100} message]} {
    puts "Setup repair stopped: $message"
  }
}

# Hold buffers go in only where setup keeps its slack
if {[catch {repair_timing -hold -hold_margin $hold_margin -setup_margin $setup_margin \
    -max_buffer_percent 40} message]} {
  puts "Hold repair stopped: $message"
}

# Hold buffers in front of the endpoints of paths from FROM whose hold slack at the fast
# corner is under MARGIN ps, in up to three rounds: a buffer each round, at the endpoint's
# pin. An endpoint on a port's own net is left as it is, and so is one whose setup slack
# is under 40 ps, about the buffer's delay at the slow corner with the setup margin
# (with no such guard, a buffer in front of u_fifo.count[3], which ntf_ready reaches,
# took its setup to -20 ps in a trial on the sixth pass's tile).
set ::hold_end_index 0
proc mend_hold_ends {from margin label} {
  set fast_scenes [sta::find_scenes fast]
  for {set round 1} {$round <= 3} {incr round} {
    # The path ends go stale once timing is asked again, so the pins are taken first
    set ends {}
    foreach path_end [find_timing_paths -path_delay min -from $from -scenes $fast_scenes \
        -group_path_count 1000 -endpoint_path_count 1 -slack_max $margin] {
      lappend ends [list [$path_end pin] [expr {[$path_end slack] * 1e12}]]
    }
    set pins {}
    foreach end $ends {
      lassign $end pin slack
      set net [sta::sta_to_db_net [get_nets -of_objects $pin]]
      set setup [get_property $pin slack_max]
      if {[llength [$net getBTerms]]} {
        puts [format "ECO, %s paths: %s is on a port's own net and keeps its hold of %.1f ps" \
          $label [get_full_name $pin] $slack]
      } elseif {$setup < 40} {
        puts [format "ECO, %s paths: %s keeps its hold of %.1f ps, its setup slack being %.1f ps" \
          $label [get_full_name $pin] $slack $setup]
      } else {
        lappend pins [list $pin $slack]
      }
    }
    if {![llength $pins]} {
      break
    }
    foreach item $pins {
      lassign $item pin slack
      lassign [[sta::sta_to_db_pin $pin] getAvgXY] found x y
      puts [format "ECO, %s paths: hold %.1f ps at %s, round %d: a buffer in front of it" \
        $label $slack [get_full_name $pin] $round]
      insert_buffer -buffer_cell BUFx2_ASAP7_75t_R -load_pins $pin \
        -location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]] \
        -buffer_name eco_hold_end_$::hold_end_index -net_name eco_hold_end_net_$::hold_end_index
      incr ::hold_end_index
    }
  }
}

# The flow times every corner against one port reference register, while sign-off takes
# the register nearest each corner's own mean. At the tile's fast corner that moved
# rst_core_n's hold by about 10 ps (sixth pass), so paths from the ports are mended to a
# 20 ps margin there.
# The ports' own nets stay as they are: a buffer that this repair put on scan_in[8]'s
# net beside the die edge was left unrouted from the port by the detailed router.
if {$port_check} {
  set register_clocks [all_registers -clock_pins]
  set port_nets {}
  foreach bterm [$block getBTerms] {
    if {[$bterm getIoType] eq "INPUT" && [$bterm getNet] ne "NULL" && ![[$bterm getNet] isDoNotTouch]} {
      lappend port_nets [$bterm getNet]
    }
  }
  set_false_path -hold -from $register_clocks
  foreach net $port_nets {
    $net setDoNotTouch 1
  }
  if {[catch {repair_timing -hold -hold_margin 20 -setup_margin $setup_margin \
      -max_buffer_percent 40} message]} {
    puts "Port hold repair stopped: $message"
  }
  unset_path_exceptions -hold -from $register_clocks

  # The resizer puts a port path's hold buffers on the port's own net, which is held
  # here, and then mends nothing: on the sixth pass's tile it inserted no buffer for the
  # paths that it left under the margin. Each endpoint of a port path under the margin at
  # the fast corner gets a buffer in front of its pin instead. scan_en is left out, since
  # sign-off holds it constant in both modes.
  set data_ports {}
  foreach port [all_inputs] {
    if {[get_full_name $port] ni {clk_core clk_ring scan_en}} {
      lappend data_ports $port
    }
  }
  mend_hold_ends $data_ports 20 port

  # Paths launched in the partitions. Flat timing across the hierarchy
  # (scripts/flat_timing.tcl) read their hold at the fast corner up to 6 ps worse than the
  # tile on the partition's abstract (sixth pass: -5.96 ps from u_part3's cn_data[26]
  # into bus_rdata[96]), so they are mended to a 6 ps margin in the same way. A 12 ps
  # margin put 217 buffers in front of the bus_rdata and chain_data registers on the
  # seventh pass, and the ECO's detailed route then went from 14 to 121 violations.
  set partitions {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock] && [[$inst getMaster] getName] ni $macro_masters} {
      lappend partitions [$inst getName]
    }
  }
  mend_hold_ends [get_cells $partitions] 6 partition
  foreach net $port_nets {
    $net setDoNotTouch 0
  }
}

# New and resized cells
proc changed_insts {} {
  global block old_insts
  set changed [dict create]
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $old_insts $name] || [dict get $old_insts $name] ne [inst_state $inst]} {
      dict set changed $name $inst
    }
  }
  return $changed
}
set changed_insts [changed_insts]

# Legalise the new and resized cells only
set locked {}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "PLACED" && ![dict exists $changed_insts [$inst getName]]} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
if {[dict size $changed_insts]} {
  detailed_placement
}
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement -verbose

# Nets on the new, resized and moved cells, and every net whose pins changed
set changed_insts [changed_insts]
set changed_nets [dict create]
dict for {name inst} $changed_insts {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial]} {
      dict set changed_nets [$net getName] $net
    }
  }
}
foreach net [$block getNets] {
  set name [$net getName]
  if {![$net isSpecial] && (![dict exists $old_nets $name] || [dict get $old_nets $name] ne [net_connections $net])} {
    dict set changed_nets $name $net
  }
}
set removed 0
dict for {name state} $old_insts {
  if {[$block findInst $name] eq "NULL"} {
    incr removed
  }
}
puts "ECO: [dict size $changed_insts] cells new, resized or moved, $removed removed,\
  [dict size $changed_nets] nets to route again"

proc destroy_wire {net} {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}

dict for {name net} $changed_nets {
  destroy_wire $net
}
global_route -end_incremental -congestion_iterations 5 -allow_congestion \
  -congestion_report_file $reports/${output_stage}_congestion_final.rpt

if {![dict size $changed_nets]} {
  puts "ECO: the repair changed nothing, the detailed routing is kept"
  save_stage $output_stage
  exit
}

# Detailed routing of the changed nets. The router can stop with DRT-1231 on a pin of a
# net that was not touched, whose access the new cells took away: that net's wires go
# too, and the router runs again.
proc route_changes {} {
  global block reports output_stage
  for {set attempt 1} {$attempt <= 4} {incr attempt} {
    set command [list detailed_route -output_drc $reports/${output_stage}_drc.rpt -verbose 1]
    if {![catch {tee -variable output $command} message]} {
      return
    }
    set pins [regexp -all -inline {Pin (\S+) does not have access point} $output]
    if {![llength $pins]} {
      error $message
    }
    foreach {match name} $pins {
      set term [$block findITerm $name]
      if {$term eq "NULL"} {
        set term [$block findBTerm $name]
      }
      if {$term ne "NULL" && [$term getNet] ne "NULL"} {
        puts "ECO: $name has no access point, [[$term getNet] getName] is routed again"
        destroy_wire [$term getNet]
      }
    }
  }
  error "ECO: detailed routing failed $attempt times"
}

route_changes
for {set round 1} {$round <= 2} {incr round} {
  if {![repair_antennas -iterations 1 -ratio_margin 10]} {
    break
  }
  puts "ECO: antenna repair round $round added diodes, routing again"
  route_changes
}
check_antennas -report_file $reports/${output_stage}_antennas.rpt
global_connect

set file [open $reports/${output_stage}_drc.rpt]
puts "ECO: [regexp -all {violation type} [read $file]] routing violations"
close $file
save_stage $output_stage

# Figures after the ECO, extracted once the database is written
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $build_dir/$output_stage.spef
foreach corner {slow fast} {
  read_spef -corner $corner $build_dir/$output_stage.spef
}
report_figures after
