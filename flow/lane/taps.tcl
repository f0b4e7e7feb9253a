# Lane tap cells, each row capped at both ends
set previous_stage 3_pins
source flow/lane/load.tcl

tapcell -distance $tap_distance -tapcell_master $tap_cell -endcap_master $tap_cell

write_stage 4_taps
