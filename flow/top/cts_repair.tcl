# Top timing repair behind the clock trees, both modes at SS and FF
set previous_stage 11_cts
source flow/top/load.tcl
source flow/top/scenes.tcl
source flow/top/hold_buffers.tcl
set_thread_count $back_end_threads

# The port budgets now count from the mean arrival of the built tree.
set ::clock_tree_built 1
read_scenes

set report_dir $build_dir/reports
estimate_parasitics -placement
report_scene_timing $report_dir cts_resourced

# limits and setup
repair_design -slew_margin $slew_margin -cap_margin $cap_margin
repair_timing -setup -setup_margin $post_cts_setup_margin

# hold at every scene
repair_timing -hold -hold_margin $hold_margin -max_buffer_percent $hold_buffer_percent

detailed_placement
check_placement -verbose
estimate_parasitics -placement

report_top_hold_buffers $report_dir/cts_repair_hold_buffers.rpt
report_clock_trees $report_dir cts_repair
report_scene_timing $report_dir cts_repair
report_design_area

write_stage 12_cts_repair
