# Synthesis at the slow corner
yosys -import

set top $::env(DESIGN)
set build_dir $::env(BUILD_DIR)
set kit_dir $::env(KIT_DIR)

set cell_libraries {}
foreach vt {LVT RVT SLVT} {
  foreach group {AO_%_SS_nldm_211120 INVBUF_%_SS_nldm_220122 OA_%_SS_nldm_211120
      SEQ_%_SS_nldm_220123 SIMPLE_%_SS_nldm_211120} {
    lappend cell_libraries $kit_dir/asap7sc7p5t_[string map [list % $vt] $group].lib
  }
}
set macro_libraries [lmap macro {fakeregfile_128x64 fakeram7_64x256 fakeram_256x64} {
  string cat $kit_dir/$macro.lib
}]
if {$top eq "jcp_tile"} {
  lappend macro_libraries $::env(PARTITION_LIB_SLOW)
}

# Kit cells and macros are black boxes for the front end
foreach library [concat $cell_libraries $macro_libraries] {
  read_liberty -lib $library
}

set slang_arguments [list --top $top]
foreach parameter [split [string trim $::env(PARAMETERS)]] {
  lappend slang_arguments -G $parameter
}

# At the tile the hardened partition is the abstract's cell, so its RTL stays out
set sources {}
foreach file [split [string trim $::env(VERILOG_FILES)]] {
  set handle [open $file]
  set text [read $handle]
  close $handle
  if {$top eq "jcp_tile" && [regexp {(?n)^\s*module\s+jcp_partition\M} $text]} {
    continue
  }
  lappend sources $file
}
read_slang {*}$slang_arguments {*}$sources
hierarchy -check -top $top

# The band registers of the tile copy the same bus for each partition, and synthesis would
# merge them into one register that reaches all four across the die. Each band keeps its own.
if {$top eq "jcp_tile"} {
  yosys proc
  setattr -set keep 1 w:u_band*.* %ci1:+\$dff\[Q\] t:\$dff %i
}

# Generic synthesis
# ABC runs once, below, on the mapped libraries; the kit's adder map is left out because
# its full adders were slower than ABC's own gates at this clock.
synth -top $top -flatten -noabc
opt -purge
yosys rename -wire

# Flops
set dont_use {}
foreach pattern {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*} {
  lappend dont_use -dont_use $pattern
}
dfflibmap -liberty $kit_dir/asap7sc7p5t_SEQ_LVT_SS_nldm_220123.lib {*}$dont_use
opt

# Logic, mapped for delay at the clock period
set constraints $build_dir/abc.constr
set handle [open $constraints w]
puts $handle "set_driving_cell BUFx2_ASAP7_75t_L"
puts $handle "set_load 3.898"
close $handle
set library_arguments {}
foreach library $cell_libraries {
  lappend library_arguments -liberty $library
}
setundef -zero
abc -script $::env(FLOW_HOME)/scripts/abc_speed.script {*}$library_arguments {*}$dont_use \
  -constr $constraints -D $::env(CLOCK_PERIOD)

# Netlist clean-up
splitnets
opt_clean -purge
hilomap -singleton -hicell TIEHIx1_ASAP7_75t_L H -locell TIELOx1_ASAP7_75t_L L
insbuf -buf BUFx2_ASAP7_75t_L A Y
check -assert -mapped

foreach library $macro_libraries {
  lappend library_arguments -liberty $library
}
tee -o $build_dir/synth_stat.txt stat {*}$library_arguments
write_verilog -noattr -noexpr -nohex -nodec $build_dir/synth.v
