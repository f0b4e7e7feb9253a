# Lane timing on extracted parasitics, both modes at SS and FF
set previous_stage 14_final
source flow/lane/load.tcl
source flow/lane/scenes.tcl
source flow/lane/hold_buffers.tcl
set_thread_count $back_end_threads
set ::clock_tree_built 1
read_scenes

set report_dir $build_dir/reports
extract_parasitics -ext_model_file $platform_dir/$extraction_rules
write_spef $build_dir/final.spef
read_spef $build_dir/final.spef
report_scene_timing $report_dir routed
report_clock_trees $report_dir routed
report_hold_buffers $report_dir/routed_hold_buffers.rpt
report_design_area
puts [format "stage routed_timing: %.1f s" [expr {([clock milliseconds] - $stage_start) / 1000.0}]]
