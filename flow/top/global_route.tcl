# Top global route on the signal layers, then repair on routed estimates
set previous_stage 12_cts_repair
source flow/top/load.tcl
source flow/top/scenes.tcl
source flow/top/hold_buffers.tcl
set_thread_count $back_end_threads
set ::clock_tree_built 1
read_scenes

set report_dir $build_dir/reports
set congestion_report $report_dir/global_route_congestion.rpt
file delete -force $congestion_report

set_routing_layers -signal $signal_layers -clock $clock_layers

# SRAM pin columns
#
# The SRAM pins are small M4 squares in one column at the SRAM edge. Where
# that column lies on an M5 track, as on the two SRAMs in R0, the router
# stacks vias on neighbouring pins and leaves hundreds of spacing faults. M5
# is kept off the column of every SRAM, so that all pins leave on M4, as
# they already do on the mirrored SRAMs.
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set column_layer [$tech findLayer $sram_column_layer]
set dbu [$block getDbUnitsPerMicron]
set margin [expr {round($sram_column_margin * $dbu)}]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne $sram_master} {
    continue
  }
  set x_min ""
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] ni {SIGNAL CLOCK}} {
      continue
    }
    set box [$iterm getBBox]
    if {$x_min eq ""} {
      lassign [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] x_min y_min x_max y_max
    }
    set x_min [expr {min($x_min, [$box xMin])}]
    set y_min [expr {min($y_min, [$box yMin])}]
    set x_max [expr {max($x_max, [$box xMax])}]
    set y_max [expr {max($y_max, [$box yMax])}]
  }
  odb::dbObstruction_create $block $column_layer [expr {$x_min - $margin}] [expr {$y_min - $margin}] \
    [expr {$x_max + $margin}] [expr {$y_max + $margin}]
  puts [format "route: %s kept off the pin column of %s, x %.3f to %.3f um" $sram_column_layer [$inst getName] \
    [expr {double($x_min - $margin) / $dbu}] [expr {double($x_max + $margin) / $dbu}]]
}
set_global_routing_layer_adjustment $signal_layers $layer_adjustment

# Over an SRAM the macro blocks M1 to M4, so M6 carries every horizontal route
# that crosses it, and the gcells at its edges overflowed by one track. M6
# gives up less of its tracks than the other layers.
set_global_routing_layer_adjustment $sram_free_layer $sram_free_adjustment

# The route is kept even with overflow, so that the congestion report and the
# database show where. The detailed route refuses a database with overflow.
global_route -congestion_iterations $congestion_iterations -allow_congestion \
  -congestion_report_file $congestion_report -verbose
set first_overflow [expr {[file exists $congestion_report] && [file size $congestion_report] > 0}]
file delete -force $congestion_report
estimate_parasitics -global_routing
report_scene_timing $report_dir global_route_unrepaired

# repair on the routes
global_route -start_incremental
repair_design -slew_margin $slew_margin -cap_margin $cap_margin
repair_timing -setup -setup_margin 0
repair_timing -hold -hold_margin $hold_margin -max_buffer_percent $hold_buffer_percent
detailed_placement
check_placement -verbose
global_route -end_incremental -congestion_report_file $congestion_report

estimate_parasitics -global_routing
report_top_hold_buffers $report_dir/global_route_hold_buffers.rpt
report_clock_trees $report_dir global_route
report_scene_timing $report_dir global_route
report_design_area

# Overflow of the first route and of the repaired one, which writes its own
# report only where it overflows.
set final_overflow [expr {[file exists $congestion_report] && [file size $congestion_report] > 0}]
puts "route: overflow after the first route $first_overflow, after repair $final_overflow"
if {$final_overflow} {
  puts "route: overflow, see $congestion_report"
}

write_stage 13_global_route
