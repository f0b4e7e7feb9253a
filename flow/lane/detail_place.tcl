# Lane detailed placement and the placed reports
set previous_stage 8_repair
source flow/lane/load.tcl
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
  set line [format "%-12s %10.1f %12.1f %10.1f %12.1f" $scene \
    [worst_slack -max -scene $scene] [total_negative_slack -max -scene $scene] \
    [worst_slack -min -scene $scene] [total_negative_slack -min -scene $scene]]
  puts $summary $line
  puts "timing $line"
}
close $summary
report_check_types -max_slew -max_capacitance -max_fanout -violators > $report_dir/placed_electrical.rpt

# area, utilization and Vt mix
#
# Cell area counts taps and every placed cell, as the utilization figure
# of the floorplan check does. The last line gives the core that would hold
# this netlist at the target, at the same aspect ratio.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set cell_area 0.0
set cell_count 0
array set flavour_count {L 0 R 0 SL 0}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set cell_area [expr {$cell_area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  if {[regexp {_ASAP7_75t_(L|R|SL)$} [$master getName] -> flavour] && [$master getType] ne "CORE_WELLTAP"} {
    incr flavour_count($flavour)
    incr cell_count
  }
}
set core [$block getCoreArea]
set core_area [expr {double([$core dx]) * [$core dy] / $dbu / $dbu}]
set needed [expr {$cell_area / ($target_utilization / 100.0)}]
set aspect [expr {double([$core dy]) / [$core dx]}]
set sites_needed [expr {round(sqrt($needed / $aspect) / $site_width)}]
set rows_needed [expr {round($needed / ($sites_needed * $site_width) / $row_height)}]
set area_report [open $report_dir/placed_area.rpt w]
puts $area_report [format "cell area %.1f um2, core %.1f um2, utilization %.2f%%" \
  $cell_area $core_area [expr {100.0 * $cell_area / $core_area}]]
puts $area_report [format "cells %d: LVT %.1f%%, RVT %.1f%%, SLVT %.1f%%" $cell_count \
  [expr {100.0 * $flavour_count(L) / $cell_count}] [expr {100.0 * $flavour_count(R) / $cell_count}] \
  [expr {100.0 * $flavour_count(SL) / $cell_count}]]
puts $area_report [format "core for %.0f%%: %d sites by %d rows (%.3f by %.3f um)" $target_utilization \
  $sites_needed $rows_needed [expr {$sites_needed * $site_width}] [expr {$rows_needed * $row_height}]]
close $area_report
puts [format "utilization %.2f%%, SLVT %.1f%% of %d cells" [expr {100.0 * $cell_area / $core_area}] \
  [expr {100.0 * $flavour_count(SL) / $cell_count}] $cell_count]

write_stage 9_detail_place
