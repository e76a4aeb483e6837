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

proc snap_up {value step} {
  return [expr {ceil($value / $step - 1e-9) * $step}]
}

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

if {$level eq "partition"} {
  # The core holds cells and macros at the specification's start utilization. Its height
  # makes a tile of 1.4:1 from four partitions in a column, three channels and 4 um margins,
  # beside a 6.9 um west margin, a 32 um strip and a 4 um east margin:
  # 4 (h + 2m) + 3 c + 8 = 1.4 (6.9 + w + 2m + 32 + 4) with w = area / h.
  set utilization 0.53
  set core_area [expr {($cell_area + $macro_area) / $utilization}]
  set m $core_margin
  set b [expr {8 * $m + 3 * $channel + 8 - 1.4 * (42.9 + 2 * $m)}]
  set core_height [expr {(-$b + sqrt($b * $b + 16 * 1.4 * $core_area)) / 8}]
  set die_height [expr {round(($core_height + 2 * $m) / $grid_y) * $grid_y}]
  set core_height [expr {$die_height - 2 * $m}]
  set die_width [snap_up [expr {$core_area / $core_height + 2 * $m}] $grid_x]
  set die [list 0 0 [format %.3f $die_width] [format %.3f $die_height]]
  set core [list $m $m [format %.3f [expr {$die_width - $m}]] [format %.3f [expr {$die_height - $m}]]]
} else {
  # Four partitions in a column beside a 32 um strip, and a height of 1.4 times the
  # width. The partitions hang from a 4.32 um north margin with 8.64 um channels, and the
  # south margin takes what the grid leaves; it holds the clock, reset and ring logic.
  set partition [[ord::get_db] findMaster jcp_partition]
  set partition_width [expr {[$partition getWidth] / double($dbu)}]
  set partition_height [expr {[$partition getHeight] / double($dbu)}]
  set die_width [snap_up [expr {6.912 + $partition_width + 32 + 4.032}] $grid_x]
  set die_height [snap_up [expr {1.4 * $die_width}] $grid_y]
  set south_margin [expr {$die_height - 4.32 - 4 * $partition_height - 3 * $channel}]
  puts "Floorplan: south margin [format %.2f $south_margin] um"
  if {$south_margin < 4.32} {
    error "the partitions leave a south margin of [format %.2f $south_margin] um"
  }
  set die [list 0 0 [format %.3f $die_width] [format %.3f $die_height]]
  set core [list 1.08 1.08 [format %.3f [expr {$die_width - 1.08}]] [format %.3f [expr {$die_height - 1.08}]]]
}
puts "Floorplan: die $die, core $core"

initialize_floorplan -die_area $die -core_area $core -site asap7sc7p5t
source $platform_dir/openRoad/make_tracks.tcl

save_stage floorplan
