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
source flow/route_check.tcl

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

# The sign-off's view of hold at the tile (flow/hold_view.tcl): each corner and mode in a
# session of its own, side by side, on the same database and parasitics. A view that does
# not end its list stops the stage.
set port_check [expr {$eco_mode eq "hold" && $level eq "tile"}]
set hold_view_margin 4
set setup_view_limit 60
# The partition's timing view takes each hold arc from the partition's late arrivals, so
# its hold times lack the partition's own on-chip variation, and the views derate the
# partition's hold checks to cover it. `make tile-hold-gap` on the routed tile of release
# 1.1's clock tree read the view above flat timing on 1,555 of the 1,592 timed partition
# inputs at FF, and a derate of 1.084 brings every one of them to flat timing or below
# (u_part3's hdr_in_valid sets it). Release 1.0's 7% was set from 18 west inputs.
set hold_check_derate 1.085
set hold_views {}
set setup_views {}
if {$port_check} {
  set commands {}
  foreach corner {slow typical fast} {
    foreach mode {func shift} {
      set list $build_dir/${output_stage}_hold_${corner}_$mode.txt
      set setup_list $build_dir/${output_stage}_setup_${corner}_$mode.txt
      file delete -force $list $setup_list
      lappend hold_views $list
      lappend setup_views $setup_list
      lappend commands [format "env HOLD_CORNER=%s HOLD_MODE=%s HOLD_DB=%s HOLD_SPEF=%s\
        HOLD_MARGIN=%s HOLD_LIST=%s HOLD_SETUP_LIMIT=%s HOLD_SETUP_LIST=%s\
        HOLD_CHECK_DERATE=%s openroad -exit -no_init -no_splash -threads 1 -log %s\
        flow/hold_view.tcl > /dev/null &" $corner $mode $build_dir/$input_stage.odb \
        $build_dir/${output_stage}_before.spef $hold_view_margin $list $setup_view_limit \
        $setup_list $hold_check_derate $build_dir/${output_stage}_hold_${corner}_$mode.log]
    }
  }
  exec sh -c "[join $commands \n]\nwait"
  foreach list [concat $hold_views $setup_views] {
    if {![file exists $list]} {
      error "ECO: the view list $list was not written"
    }
  }
}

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

# Endpoints of the sign-off's hold views and their offsets from this session's slack
proc read_hold_views {lists} {
  set views [dict create]
  foreach list $lists {
    set file [open $list]
    set lines [split [string trimright [read $file] \n] \n]
    close $file
    if {[lindex $lines end] ne "end"} {
      error "ECO: the hold view $list ends without its end line"
    }
    foreach line [lrange $lines 0 end-1] {
      if {[llength [split $line \t]] != 2} {
        error "ECO: unparsed line in $list: $line"
      }
      lassign [split $line \t] name slack
      if {![dict exists $views $name] || $slack < [dict get $views $name]} {
        dict set views $name $slack
      }
    }
  }
  return $views
}

proc session_hold_ps {pin} {
  return [get_property $pin slack_min]
}

proc view_offsets {views} {
  set offsets [dict create]
  dict for {name slack} $views {
    set pin [get_pins -quiet $name]
    if {[llength $pin] != 1} {
      error "ECO: the hold view's endpoint $name is not one pin in this session"
    }
    dict set offsets $name [expr {[session_hold_ps $pin] - $slack}]
  }
  return $offsets
}

# This session's setup slack of every cell input before any repair, against which the
# views' setup slack is carried forward (see view_setup_ps)
proc input_setup_slacks {} {
  set slacks [dict create]
  foreach pin [get_pins -hierarchical *] {
    if {[get_property $pin direction] eq "input"} {
      dict set slacks [get_full_name $pin] [get_property $pin slack_max]
    }
  }
  return $slacks
}

report_figures before

# Offsets of the sign-off's hold views, taken before any repair (see mend_view_ends), and
# the views' setup slack at the cell inputs under their limit
if {$port_check} {
  set views [read_hold_views $hold_views]
  puts "ECO: [dict size $views] endpoints under $hold_view_margin ps in the sign-off's hold views"
  set view_offsets [view_offsets $views]
  set ::setup_views [read_hold_views $setup_views]
  set ::setup_start [input_setup_slacks]
  puts "ECO: [dict size $::setup_views] cell inputs under $setup_view_limit ps of setup slack in\
    the sign-off's views"
}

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
# The hold stage keeps the swaps' margins (flow/eco_vt.tcl), leaves setup alone and mends slew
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
set electrical_clean [expr {([sta::max_slew_violation_count] == 0
  && [sta::max_capacitance_violation_count] == 0)}]
set setup_clean [expr {$eco_mode eq "hold" || [worst_slack_ps max] >= $setup_margin}]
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

# The hold stage mends what slew and capacitance misses the swaps left (the seventh
# pass's rebuilt tile kept _19279_/A at 335 ps against 320 ps, its driver being the
# fastest flavour already)
if {$eco_mode eq "repair" || !$electrical_clean} {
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

# Hold buffers for the endpoints that the sign-off's views (above) read under their
# margin, in up to three rounds, a buffer an endpoint each round. Each endpoint's offset
# between this session's hold slack (the worse of the slow and fast corners) and the
# view's is taken before the first buffer and held, so that a round judges the view's
# slack from this session's timing. A buffer adds more delay at the slow and typical
# corners than at the fast one, so an endpoint of those views is judged on the safe side.
# A pin on a port's own net takes no buffer (one that the resizer put on scan_in[8]'s net
# beside the die edge was left unrouted from the port by the detailed router), nor does
# one whose setup slack is under the buffer's guard: 40 ps for the RVT buffer, about its
# delay at the slow corner with the setup margin (with no such guard, a buffer in front of
# u_fifo.count[3], which ntf_ready reaches, took its setup to -20 ps in a trial on the
# sixth pass's tile).
set ::hold_end_index 0

# A cell input's setup slack as the sign-off's views read it now: the views' worst slack
# before the repair (or the views' limit, for an input that no view listed, as a lower
# bound), plus what this session's setup slack has changed since. This session takes one
# port reference register for both of its corners, and read it before its parasitics,
# so on the eighth pass's tile it read ntf_ready's paths into u_fifo.count[3] about 15 ps
# worse at the slow corner than the sign-off did. An input that the repair made is not
# judged ("").
proc view_setup_ps {pin} {
  global setup_view_limit
  set name [get_full_name $pin]
  if {![dict exists $::setup_start $name]} {
    return ""
  }
  set start [dict get $::setup_start $name]
  set now [get_property $pin slack_max]
  set base [expr {[dict exists $::setup_views $name] ? [dict get $::setup_views $name] \
    : $setup_view_limit}]
  if {$start eq "INF" || $now eq "INF"} {
    return $base
  }
  return [expr {$base + $now - $start}]
}

# The pin in front of which a hold buffer goes for an endpoint: the endpoint itself, or,
# where its setup slack is under the buffer's guard, the cell input nearest to it along
# its worst hold path whose setup slack is at the guard or over. The path is walked back
# from the endpoint by the hold slack of each cell's inputs, the worst input of each cell
# in turn, up to a register, a macro, a partition or a port; so each round follows the
# path that is worst after the buffers of the rounds before. (On the seventh pass
# ntf_ready's short paths into u_builder.room_used missed hold where the register's setup,
# from other paths, had 25 ps; the eighth pass chose the pin once, from the path's points,
# which OpenSTA refuses after buffers go in (Path::prevArc), and its three buffers on one
# branch left the other at -3.88 ps.) No pin on a port's own net is taken.
proc hold_path_inputs {pin} {
  set inputs {}
  for {set depth 0} {$depth < 40} {incr depth} {
    if {[$pin is_top_level_port]} {
      break
    }
    set net [get_nets -quiet -of_objects $pin]
    if {$net eq "" || [llength [[sta::sta_to_db_net $net] getBTerms]]} {
      break
    }
    lappend inputs $pin
    set driver [get_pins -quiet -of_objects $net -filter "direction==output"]
    if {[llength $driver] != 1} {
      break
    }
    set master [[sta::sta_to_db_inst [get_cells -of_objects $driver]] getMaster]
    if {[$master isSequential] || [$master isBlock]} {
      break
    }
    set worst ""
    set worst_slack 1e30
    foreach input [get_pins -of_objects [get_cells -of_objects $driver] -filter "direction==input"] {
      set slack [get_property $input slack_min]
      if {$slack ne "INF" && $slack < $worst_slack} {
        set worst_slack $slack
        set worst $input
      }
    }
    if {$worst eq ""} {
      break
    }
    set pin $worst
  }
  return $inputs
}

proc hold_buffer_pin {pin} {
  set inputs [hold_path_inputs $pin]
  # The kit's RVT buffer first, with a guard of 40 ps; where no pin has that, its SLVT
  # twin, which adds about half the delay at both corners, with a guard of 20 ps
  foreach {buffer guard} {BUFx2_ASAP7_75t_R 40 BUFx2_ASAP7_75t_SL 20} {
    foreach candidate $inputs {
      set setup [view_setup_ps $candidate]
      if {$setup ne "" && $setup >= $guard} {
        return [list $candidate $buffer $setup]
      }
    }
  }
  return ""
}

proc mend_view_ends {offsets margin} {
  for {set round 1} {$round <= 3} {incr round} {
    set pins {}
    dict for {name offset} $offsets {
      set pin [get_pins $name]
      set slack [expr {[session_hold_ps $pin] - $offset}]
      if {$slack >= $margin} {
        continue
      }
      lassign [hold_buffer_pin $pin] target buffer setup
      if {$target eq ""} {
        puts [format "ECO, sign-off view: %s keeps its hold of %.1f ps, no pin on its path having\
          20 ps of setup slack off a port's net" $name $slack]
      } elseif {[lsearch -exact [lmap item $pins {get_full_name [lindex $item 0]}] \
          [get_full_name $target]] < 0} {
        lappend pins [list $target $slack $name $buffer $setup]
      }
    }
    if {![llength $pins]} {
      break
    }
    foreach item $pins {
      lassign $item pin slack name buffer setup
      lassign [[sta::sta_to_db_pin $pin] getAvgXY] found x y
      puts [format "ECO, sign-off view: hold %.1f ps at %s, round %d: %s in front of %s\
        (setup %.1f ps)" $slack $name $round $buffer [get_full_name $pin] $setup]
      insert_buffer -buffer_cell $buffer -load_pins $pin \
        -location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]] \
        -buffer_name eco_hold_end_$::hold_end_index -net_name eco_hold_end_net_$::hold_end_index
      incr ::hold_end_index
    }
  }
}

if {$port_check} {
  mend_view_ends $view_offsets $hold_view_margin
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
set unguided [unguided_nets [dict values $changed_nets]]
if {[llength $unguided]} {
  puts "ECO: [llength $unguided] changed nets have no guides after the incremental global\
    route ([lrange $unguided 0 9]), so every net is routed globally again"
  guide_all_nets $reports/${output_stage}_congestion_guides.rpt
}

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
# A net left without a wire gets guides from a global route from scratch and is routed
# again, once; the stage then stops on any net still without one
set unrouted [unrouted_nets]
if {[llength $unrouted]} {
  puts "ECO: [llength $unrouted] nets have no wire after detailed routing\
    ([lrange $unrouted 0 9]); every net gets guides and they are routed again"
  guide_all_nets $reports/${output_stage}_congestion_guides.rpt
  route_changes
}
require_routed $output_stage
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
