# What-if: the top's repair after the clock trees with one corner's libraries alone
#
# This is the repair stage of cts_repair.tcl with the same settings, on the same
# clock-tree database, but timed at HOLD_WHATIF_CORNER only, with the lane view
# of that corner. The database is written to HOLD_WHATIF_DIR and never goes
# back into the flow.
source flow/top/settings.tcl
source flow/top/scenes.tcl
source flow/top/hold_buffers.tcl

set platform_dir $::env(PLATFORM_DIR)
set lane_views $::env(TOP_LANE_VIEWS)
set corner $::env(HOLD_WHATIF_CORNER)
set out_dir $::env(HOLD_WHATIF_DIR)
set_thread_count $::env(HOLD_WHATIF_THREADS)
file mkdir $out_dir

# one corner
# The SRAM's typical view is the only one it has, and goes last because it is in ns.
set libs [corner_libraries $corner]
lappend libs $lane_views/${lane_master}_$corner.lib $platform_dir/$sram_lib
foreach lib $libs {
  read_liberty $lib
}
read_db $::env(HOLD_WHATIF_DB)

# Both constraints are read before any scene, as in the flow, so that each
# mode's port budgets take the tree's mean arrival.
set ::clock_tree_built 1
read_sdc -mode func $::env(TOP_SDC_FUNC)
read_sdc -mode shift $::env(TOP_SDC_SHIFT)
define_scene func_$corner -mode func -liberty $libs
define_scene shift_$corner -mode shift -liberty $libs
foreach mode {func shift} {
  set_mode $mode
  set_propagated_clock [all_clocks]
}
set_mode func
source $platform_dir/setRC.tcl
set_layer_rc -layer M8 -resistance $m8_resistance
set_layer_rc -layer M9 -resistance $m9_resistance
set_wire_rc -clock -layer $clock_wire_layer
set_dont_use $dont_use_cells

proc scene_names {} {
  return [list func_$::corner shift_$::corner]
}

estimate_parasitics -placement
report_scene_timing $out_dir before

# limits, setup, then hold
repair_design -slew_margin $slew_margin -cap_margin $cap_margin
repair_timing -setup -setup_margin $post_cts_setup_margin
repair_timing -hold -hold_margin $hold_margin -max_buffer_percent $hold_buffer_percent

detailed_placement
check_placement -verbose
estimate_parasitics -placement

report_top_hold_buffers $out_dir/hold_buffers.rpt
report_scene_timing $out_dir after
report_design_area
write_def $out_dir/whatif.def
puts "whatif top $corner: written $out_dir/whatif.def"
