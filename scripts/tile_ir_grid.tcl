# Trial tile grid on a copy of a routed tile, for scripts/tile_ir.tcl; not part of the flow.
# Signal wires, obstructions and the supply pins are removed, since pdngen cannot repair
# its channels around them and keeps old pins, so the database is fit only for the drop
# check. With no setting it draws flow/pdn.tcl's tile grid again, whose lines it repeats
# so that the stage's own script stays as built.

proc setting {name default} {
  if {[info exists ::env($name)]} {
    return $::env($name)
  }
  return $default
}

read_db [setting TILE_GRID_IN build/tile/final.odb]
set block [ord::get_db_block]

# Old grid and wires out
foreach name {VDD VSS} {
  set net [$block findNet $name]
  foreach swire [$net getSWires] {
    odb::dbSWire_destroy $swire
  }
  foreach port [$net getBTerms] {
    foreach pin [$port getBPins] {
      odb::dbBPin_destroy $pin
    }
  }
}
foreach net [$block getNets] {
  if {![$net isSpecial] && [$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
foreach obstruction [$block getObstructions] {
  odb::dbObstruction_destroy $obstruction
}

add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Rails and straps up to M6, as flow/pdn.tcl
define_pdn_grid -name core -voltage_domains CORE -pins M9
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513

# M7 bundles, as flow/pdn.tcl
set m7_pitch 5.376
set first_track [expr {0.016 + 0.064 * 21 - 1.08}]
foreach {net shift} [list VDD 0 VSS [expr {$m7_pitch / 2}]] {
  foreach track {0 2} {
    add_pdn_stripe -grid core -layer M7 -width 0.032 -pitch $m7_pitch -nets $net \
      -offset [expr {$first_track + $shift + 0.064 * $track}]
  }
}

# Extra bundles on the groups of four tracks either side of the VDD bundle on track 1701
# (x = 108.88 um), over the partitions' strap middles: VSS on odd groups, VDD on even
set groups [setting EXTRA_GROUPS 0]
for {set group 1} {$group <= $groups} {incr group} {
  set net [expr {$group % 2 ? "VSS" : "VDD"}]
  foreach side {-1 1} {
    foreach track {0 2} {
      set x [expr {0.016 + 0.064 * (1701 + $side * 4 * $group + $track) - 1.08}]
      add_pdn_stripe -grid core -layer M7 -width 0.032 -pitch 200 -number_of_straps 1 \
        -nets $net -offset $x
    }
  }
}

# M8: flow/pdn.tcl's pairs by default; M8_PITCH=5.4 with M8_OFFSET puts them on the
# partitions' strap pairs
set m8_pitch [setting M8_PITCH 5.714]
set m8_width [setting M8_WIDTH 1.6]
add_pdn_stripe -grid core -layer M8 -width $m8_width \
  -spacing [setting M8_SPACING [expr {$m8_pitch / 2 - $m8_width}]] -pitch $m8_pitch \
  -offset [setting M8_OFFSET [expr {20 - 3 * 5.714 - 1.08}]] -starts_with [setting M8_FIRST POWER]

# M9 on the bump columns: four straps 5 um apart, or six (M9_DENSE=1) 6 um apart, which
# leaves 1 um between nets at the full 2 um width
set shifts {-7.5 -2.5 2.5 7.5}
set m9_width [setting M9_WIDTH 2.0]
if {[setting M9_DENSE 0]} {
  set shifts {-14.5 -8.5 -2.5 2.5 8.5 14.5}
}
foreach {net column} {VDD 20 VSS 40} {
  foreach shift $shifts {
    add_pdn_stripe -grid core -layer M9 -width $m9_width -pitch 40 -nets $net \
      -offset [expr {$column + $shift - 1.08}]
  }
}

add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid core -layers {M7 M8} -max_rows 20
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114 -max_columns 20
define_pdn_grid -name partitions -macro -cells jcp_partition -halo {2 2 2 2} -voltage_domains CORE
add_pdn_connect -grid partitions -layers {M6 M7} -cut_pitch 0.078
define_pdn_grid -name macros -macro -cells fakeram_256x64 -halo {2 2 2 2} -voltage_domains CORE
add_pdn_connect -grid macros -layers {M4 M5}
pdngen

write_db [setting TILE_GRID_OUT build/tile/ir_grid.odb]
