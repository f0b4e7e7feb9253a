# Lane ECO detailed route: the nets that the edit opened, around wires that stay
set previous_stage e1_edit
source flow/eco/load.tcl
read_db $build_dir/$previous_stage.odb
set ::clock_tree_built 1
read_scenes
set report_dir $build_dir/reports

detailed_route -output_drc $report_dir/eco_detail_route_drc.rpt -droute_end_iter $route_end_iteration -verbose 1
check_antennas -report_file $report_dir/eco_detail_route_antennas.rpt

write_stage e2_route
