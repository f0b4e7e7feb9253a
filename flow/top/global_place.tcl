# Top global placement around the lanes and SRAMs
set previous_stage 6_pdn
source flow/top/load.tcl
read_constraints

# The placement goes by wire length alone and repair then does the timing.
# In timing-driven mode the cells on SRAM pins were drawn to the far side of
# the SRAMs and the lanes' port registers down into the channels beside the
# lanes, as if every macro pin sat at its macro's centre.
global_placement -density $place_density
report_design_area

write_stage 7_global_place
