# Top antenna check, with repair and another detailed route if it finds any
set previous_stage 14_detail_route
source flow/top/load.tcl
source flow/top/scenes.tcl
set_thread_count $back_end_threads
set report_dir $build_dir/reports

# The kit's technology LEF states no antenna rules, so the check should find
# nothing. Should another LEF bring rules, the nets get diodes and are
# routed again, and any that remain stop the flow.
set antenna_count [check_antennas -report_file $report_dir/antenna_first.rpt]
puts "antenna: $antenna_count nets after detailed routing"
if {$antenna_count > 0} {
  repair_antennas
  detailed_placement
  detailed_route -output_drc $report_dir/antenna_route_drc.rpt -droute_end_iter $route_end_iteration
  set antenna_count [check_antennas -report_file $report_dir/antenna.rpt]
  puts "antenna: $antenna_count nets after repair"
  if {$antenna_count > 0} {
    error "antenna check: $antenna_count nets violate, see $report_dir/antenna.rpt"
  }
}

write_stage 15_antenna
