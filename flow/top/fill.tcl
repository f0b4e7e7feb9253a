# Top fillers, the final database and DEF
set previous_stage 15_antenna
source flow/top/load.tcl
source flow/top/scenes.tcl
set_thread_count $back_end_threads

# Fillers carry only the M1 rails, so they go in after routing. Every
# flavour is given, because a gap takes the implant of its neighbours.
filler_placement $filler_cells
global_connect
check_placement -verbose

write_stage 16_fill
write_db $build_dir/final.odb
write_def $build_dir/final.def
