# Top detailed placement and the placed reports
set previous_stage 9_repair
source flow/top/load.tcl
read_constraints

detailed_placement
improve_placement
check_placement -verbose

set report_dir $build_dir/reports
file mkdir $report_dir
estimate_parasitics -placement

# timing at the slow corner, by mode
set summary [open $report_dir/placed_timing.rpt w]
puts $summary [format "%-12s %10s %12s %10s %12s" scene "setup ps" "setup TNS" "hold ps" "hold TNS"]
foreach scene {func_slow shift_slow} {
  report_checks -path_delay max -scenes $scene -group_path_count 5 -fields {slew capacitance fanout} \
    > $report_dir/placed_${scene}_setup.rpt
  report_checks -path_delay min -scenes $scene -group_path_count 5 \
    > $report_dir/placed_${scene}_hold.rpt
  report_checks -path_delay max -scenes $scene -group_path_count 1 -format end \
    > $report_dir/placed_${scene}_groups.rpt
  set line [format "%-12s %10.1f %12.1f %10.1f %12.1f" $scene \
    [worst_slack -max -scene $scene] [total_negative_slack -max -scene $scene] \
    [worst_slack -min -scene $scene] [total_negative_slack -min -scene $scene]]
  puts $summary $line
  puts "timing $line"
}
close $summary
report_check_types -max_slew -max_capacitance -max_fanout -violators > $report_dir/placed_electrical.rpt

# area
#
# The top's own cells count against the rows left around the macros, as
# the floorplan check counts them. Taps are cells, the lanes and SRAMs not.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set cell_area 0.0
set cell_count 0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
    incr cell_count
  }
}
set row_area 0.0
foreach row [$block getRows] {
  set box [$row getBBox]
  set row_area [expr {$row_area + double([$box dx]) * [$box dy] / $dbu / $dbu}]
}
set die [$block getDieArea]
set area [open $report_dir/placed_area.rpt w]
puts $area [format "die %.1f um2, macros %.1f um2, rows %.1f um2" \
  [expr {double([$die dx]) * [$die dy] / $dbu / $dbu}] $macro_area $row_area]
puts $area [format "top cells %d, %.1f um2, %.2f%% of the rows" $cell_count $cell_area [expr {100.0 * $cell_area / $row_area}]]
close $area
puts [format "area: %d top cells of %.1f um2, %.2f%% of the rows" $cell_count $cell_area [expr {100.0 * $cell_area / $row_area}]]

write_stage 10_detail_place
