# Top detailed route
set previous_stage 13_global_route
source flow/top/load.tcl
source flow/top/scenes.tcl
set_thread_count $back_end_threads
set ::clock_tree_built 1
read_scenes

set report_dir $build_dir/reports
set congestion_report $report_dir/global_route_congestion.rpt
if {[file exists $congestion_report] && [file size $congestion_report] > 0} {
  error "detail route: the global route overflows, see $congestion_report"
}
estimate_parasitics -global_routing
foreach scene [scene_names] {
  set slack [worst_slack -max -scene $scene]
  if {$slack < $route_setup_floor} {
    error "detail route: setup slack $slack ps at $scene, under the floor of $route_setup_floor ps"
  }
}

detailed_route -output_drc $report_dir/detail_route_drc.rpt -droute_end_iter $route_end_iteration -verbose 1
set violations [llength [regexp -all -inline {violation type} [read [set drc [open $report_dir/detail_route_drc.rpt]]]]]
close $drc
puts "route: $violations violations after detailed routing"

write_stage 14_detail_route

# A grade that sets hold_trim_setup takes out hold buffers that routing left idle.
if {$hold_trim_setup ne ""} {
  source flow/top/hold_trim.tcl
  write_stage 14_detail_route
}

# A grade that sets test_leg_route_limit times the clk_test legs on extracted
# wires and may give their buffers another threshold voltage.
if {$test_leg_route_limit ne ""} {
  source flow/top/test_leg_trim.tcl
  write_stage 14_detail_route
}

# A release that sets vt_recovery_margin gives logic cells with setup slack to
# spare the RVT cell of the same outline, timed on extracted wires. The clk_test
# legs are clock cells and keep theirs.
if {$vt_recovery_margin ne ""} {
  set vt_settings flow/top/settings.tcl
  set vt_scenes flow/top/scenes.tcl
  set vt_sdcs [list $::env(TOP_SDC_FUNC) $::env(TOP_SDC_SHIFT)]
  set vt_extra_libs [list $::env(TOP_LANE_VIEWS)/${lane_master}_@CORNER@.lib $platform_dir/$sram_lib]
  source flow/lowpower/vt_recovery.tcl
  vt_recovery
  write_stage 14_detail_route
}
