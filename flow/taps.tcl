# Well taps and end caps, rows cut around the macros' halos
source flow/kit.tcl

read_db $build_dir/pins.odb

# The kit wants every cell within 30 um of a tap along its wells; 25 um between taps
# keeps the rows beside macros inside that too
tapcell -distance 25 \
  -tapcell_master TAPCELL_ASAP7_75t_L \
  -endcap_master TAPCELL_ASAP7_75t_L \
  -halo_width_x 2 \
  -halo_width_y 2

save_stage taps
