# Floorplan: outline, rows and tracks from the synthesized netlist
source flow/kit.tcl

read_technology
read_libraries
read_verilog $build_dir/synth.v
link_design $::env(DESIGN)

set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$tech getDbUnitsPerMicron]

# Partition origins sit on the rows (0.27 um), the M4 pins (0.048 um) and the sites
# (0.054 um) of the tile, so both levels share one track grid.
set grid_x 1.728
set grid_y 2.16
set core_margin 1.08
set channel 8.64

# Cell area counts every flop at the size of its scan twin, which replaces it before placement
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
    continue
  }
  if {[regexp {^DFFHQNx([1-3])_ASAP7_75t_(\w+)$} [$master getName] -> drive vt]} {
    set twin [[ord::get_db] findMaster SDFHx${drive}_ASAP7_75t_$vt]
    set area [expr {[$twin getWidth] * [$twin getHeight] / double($dbu * $dbu)}]
  }
  set cell_area [expr {$cell_area + $area}]
}
puts "Floorplan: cell area [format %.1f $cell_area] um2, macro area [format %.1f $macro_area] um2"

# Outlines frozen with the RTL (commit 309638f). The partition's was sized from that
# netlist at the specification's 53% start utilization, with a height that gives a tile of
# 1.4:1 from four partitions in a column, three 8.64 um channels and 4 um margins beside a
# 6.9 um west margin, a 32 um strip and a 4 um east margin. The tile's width follows from
# the partition and its height is 1.4 times the width. They are fixed figures, so that a
# later synthesis cannot grow the die; the utilization they give is reported.
if {$level eq "partition"} {
  set die_width 203.904
  set die_height 77.760
  set m $core_margin
  set core [list $m $m [format %.3f [expr {$die_width - $m}]] [format %.3f [expr {$die_height - $m}]]]
  set core_area [expr {($die_width - 2 * $m) * ($die_height - 2 * $m)}]
  puts "Floorplan: utilization [format %.1f [expr {100 * ($cell_area + $macro_area) / $core_area}]]%"
} else {
  # The partitions hang from a 4.32 um north margin with 8.64 um channels, and the south
  # margin takes what is left; it holds the clock, reset and ring logic.
  set partition [[ord::get_db] findMaster jcp_partition]
  set partition_width [expr {[$partition getWidth] / double($dbu)}]
  set partition_height [expr {[$partition getHeight] / double($dbu)}]
  set die_width 247.104
  set die_height 347.760
  if {$die_width < 6.912 + $partition_width + 32 + 4.032 - 1e-6} {
    error "the partition ([format %.3f $partition_width] um wide) leaves no 32 um strip in the tile"
  }
  set south_margin [expr {$die_height - 4.32 - 4 * $partition_height - 3 * $channel}]
  puts "Floorplan: south margin [format %.2f $south_margin] um"
  if {$south_margin < 4.32} {
    error "the partitions leave a south margin of [format %.2f $south_margin] um"
  }
  set core [list 1.08 1.08 [format %.3f [expr {$die_width - 1.08}]] [format %.3f [expr {$die_height - 1.08}]]]
}
foreach {value step} [list $die_width $grid_x $die_height $grid_y] {
  if {abs($value / $step - round($value / $step)) > 1e-6} {
    error "the outline $die_width x $die_height um is off the $grid_x x $grid_y um grid"
  }
}
set die [list 0 0 [format %.3f $die_width] [format %.3f $die_height]]
puts "Floorplan: die $die, core $core"

initialize_floorplan -die_area $die -core_area $core -site asap7sc7p5t
source $platform_dir/openRoad/make_tracks.tcl

save_stage floorplan
