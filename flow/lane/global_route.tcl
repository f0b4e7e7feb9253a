# Lane global route on the signal layers, then repair on routed estimates
set previous_stage 11_cts_repair
source flow/lane/load.tcl
source flow/lane/scenes.tcl
source flow/lane/hold_buffers.tcl
set_thread_count $back_end_threads
set ::clock_tree_built 1
read_scenes

set report_dir $build_dir/reports
set_routing_layers -signal $signal_layers -clock $clock_layers
set_global_routing_layer_adjustment $signal_layers $layer_adjustment

global_route -congestion_iterations $congestion_iterations \
  -congestion_report_file $report_dir/global_route_congestion.rpt -verbose
estimate_parasitics -global_routing
report_scene_timing $report_dir global_route_unrepaired

# repair on the routes
global_route -start_incremental
repair_design -slew_margin $slew_margin -cap_margin $cap_margin
repair_timing -setup -setup_margin 0
repair_timing -hold -hold_margin $hold_margin -max_buffer_percent $hold_buffer_percent
detailed_placement
check_placement -verbose
global_route -end_incremental -congestion_report_file $report_dir/global_route_congestion.rpt

estimate_parasitics -global_routing
report_hold_buffers $report_dir/global_route_hold_buffers.rpt
report_clock_trees $report_dir global_route
report_scene_timing $report_dir global_route
report_design_area

write_stage 12_global_route
