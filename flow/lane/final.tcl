# Lane finish: antenna check, fillers, the final database and DEF
set previous_stage 13_detail_route
source flow/lane/load.tcl
source flow/lane/scenes.tcl
set_thread_count $back_end_threads
set report_dir $build_dir/reports

# antennas
#
# The kit's technology LEF states no antenna rules, so the check must find
# nothing. A count above zero means another LEF was read, and we stop.
set antenna_count [check_antennas -report_file $report_dir/final_antennas.rpt]
if {$antenna_count > 0} {
  error "antenna check: $antenna_count nets violate, see $report_dir/final_antennas.rpt"
}

# fillers
#
# They carry only the M1 rails, so they go in after routing. Every flavour
# is given, because a gap takes the implant of its neighbours.
filler_placement $filler_cells
global_connect
check_placement -verbose

write_stage 14_final
write_db $build_dir/final.odb
write_def $build_dir/final.def
