# Kit, libraries and stage databases for every OpenROAD stage

set level $::env(LEVEL)
set build_dir $::env(BUILD_DIR)
set kit_dir $::env(KIT_DIR)
set platform_dir $::env(FLOW_HOME)/platforms/asap7

# LVT comes first, so it gives the flops and the clock buffers
set vt_flavours {L R SL}
set library_groups {AO_%VT_%C_nldm_211120 INVBUF_%VT_%C_nldm_220122 OA_%VT_%C_nldm_211120
  SEQ_%VT_%C_nldm_220123 SIMPLE_%VT_%C_nldm_211120}
set macro_masters {fakeregfile_128x64 fakeram7_64x256 fakeram_256x64}

# The platform's weak and tall cells stay out of repair, and so does DFFHQx4, which has no
# scan twin. Scan flops and clock gates may be resized.
set dont_use_cells {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4*}

# Routing layers: signals up to M6 in the partition and M7 at the tile, clock trunks on
# M5 and M6 in the partition and M6 and M7 at the tile
set signal_layers {M2 M6}
set clock_layers {M5 M6}
if {$level eq "tile"} {
  set signal_layers {M2 M7}
  set clock_layers {M6 M7}
}

proc read_technology {} {
  global platform_dir vt_flavours macro_masters level
  read_lef $platform_dir/lef/asap7_tech_1x_201209.lef
  foreach vt $vt_flavours {
    read_lef $platform_dir/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
  }
  foreach macro $macro_masters {
    read_lef $platform_dir/lef/$macro.lef
  }
  if {$level eq "tile"} {
    read_lef $::env(PARTITION_LEF)
  }
}

# The kit's SIMPLE libraries time a few outputs from output pins, its fast RVT SIMPLE
# library lacks a few arcs of the slow one, and the macros have one view for both corners
suppress_message STA 1212
suppress_message STA 1111
suppress_message STA 1140

proc read_libraries {{corners {slow fast}}} {
  global kit_dir vt_flavours library_groups macro_masters level
  define_corners {*}$corners
  foreach corner $corners {
    set code [dict get {slow SS typical TT fast FF} $corner]
    foreach vt $vt_flavours {
      foreach group $library_groups {
        set name [string map [list %VT ${vt}VT %C $code] $group]
        read_liberty -corner $corner $kit_dir/asap7sc7p5t_$name.lib
      }
    }
    foreach macro $macro_masters {
      read_liberty -corner $corner $kit_dir/$macro.lib
    }
    if {$level eq "tile"} {
      read_liberty -corner $corner $::env(PARTITION_LIB_[string toupper $corner])
    }
  }
}

# Wire estimates and routing layers
proc set_wire_models {} {
  global platform_dir signal_layers clock_layers
  source $platform_dir/setRC.tcl
  # The platform estimates clock wires at 51 ohm/um; the trunk layers have 12 to 19
  set_wire_rc -clock -layer [lindex $clock_layers 0]
  set_routing_layers -signal [join $signal_layers -] -clock [join $clock_layers -]
}

proc open_stage {database} {
  global dont_use_cells
  read_libraries
  read_db $database
  read_sdc $::env(SDC)
  set_wire_models
  set_dont_use $dont_use_cells
}

proc save_stage {name} {
  global build_dir
  write_db $build_dir/$name.odb
}
