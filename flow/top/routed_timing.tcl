# Top timing on extracted parasitics, both modes at SS and FF
set previous_stage 16_fill
source flow/top/load.tcl
source flow/top/scenes.tcl
source flow/top/hold_buffers.tcl
set_thread_count $back_end_threads
set ::clock_tree_built 1
read_scenes

# The kit has one set of extraction rules, so one SPEF serves both corners.
# It is read for each corner by name, as sign-off reads it.
set report_dir $build_dir/reports
extract_parasitics -ext_model_file $platform_dir/$extraction_rules
write_spef $build_dir/final.spef
foreach scene [scene_names] {
  read_spef -corner $scene $build_dir/final.spef
}

report_scene_timing $report_dir routed
report_clock_trees $report_dir routed
report_top_hold_buffers $report_dir/routed_hold_buffers.rpt
report_design_area
puts [format "stage routed_timing: %.1f s" [expr {([clock milliseconds] - $stage_start) / 1000.0}]]
