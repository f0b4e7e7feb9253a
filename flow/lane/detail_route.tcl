# Lane detailed route
set previous_stage 12_global_route
source flow/lane/load.tcl
source flow/lane/scenes.tcl
set_thread_count $back_end_threads
set ::clock_tree_built 1
read_scenes

set report_dir $build_dir/reports
estimate_parasitics -global_routing
detailed_route -output_drc $report_dir/detail_route_drc.rpt -droute_end_iter $route_end_iteration -verbose 1
check_antennas -report_file $report_dir/detail_route_antennas.rpt

write_stage 13_detail_route

# A release that sets vt_recovery_margin gives logic cells with setup slack to
# spare the RVT cell of the same outline, timed on extracted wires.
if {$vt_recovery_margin ne ""} {
  set vt_settings flow/lane/settings.tcl
  set vt_scenes flow/lane/scenes.tcl
  set vt_sdcs [list $::env(LANE_SDC_FUNC) $::env(LANE_SDC_SHIFT)]
  set vt_extra_libs {}
  source flow/lowpower/vt_recovery.tcl
  vt_recovery
  write_stage 13_detail_route
}
