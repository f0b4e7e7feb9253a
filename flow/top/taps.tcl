# Top tap cells, each row piece capped at both ends
set previous_stage 4_macros
source flow/top/load.tcl

tapcell -distance $tap_distance -tapcell_master $tap_cell -endcap_master $tap_cell \
  -halo_width_x $lane_halo -halo_width_y $lane_halo

write_stage 5_taps
