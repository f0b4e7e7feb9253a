# Back-end settings of the lane, and the scenes of both modes at SS and FF

# threads
#
# Every back-end stage runs on exactly this many, so that a rerun repeats
# the routes and repairs of the last one.
set back_end_threads 8

# clock trees
set clock_buffers {BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L BUFx16f_ASAP7_75t_L BUFx24_ASAP7_75t_L}
set clock_root_buffer BUFx24_ASAP7_75t_L
set clock_gate_cell ICGx5_ASAP7_75t_L
set clock_wire_layer M5
set capture_clusters 8
set capture_buffer BUFx12_ASAP7_75t_L

# repair after the tree
#
# The hold margin covers the few ps that flat timing at the top reads worse
# than the lane alone.
set hold_margin 6
set hold_buffer_percent 8
set post_cts_setup_margin 5

# threshold voltages by slack after routing, off unless a release sets a margin
set vt_recovery_margin {}

# routing
set layer_adjustment 0.20
set congestion_iterations 100
set route_end_iteration 64

# finishing
set filler_cells {FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L FILLER_ASAP7_75t_R FILLERxp5_ASAP7_75t_R FILLER_ASAP7_75t_SL FILLERxp5_ASAP7_75t_SL}
set extraction_rules rcx_patterns.rules

# Libraries of a corner, one date of each group, since the kit ships a
# second RVT FF file of the simple cells.
proc corner_libraries {corner} {
  global platform_dir
  set libs {}
  foreach vt {LVT RVT SLVT} {
    foreach group {AO_%s_%s_nldm_211120.lib.gz INVBUF_%s_%s_nldm_220122.lib.gz
                   OA_%s_%s_nldm_211120.lib.gz SIMPLE_%s_%s_nldm_211120.lib.gz
                   SEQ_%s_%s_nldm_220123.lib} {
      lappend libs $platform_dir/lib/NLDM/asap7sc7p5t_[format $group $vt $corner]
    }
  }
  return $libs
}

# The slow libraries come from load.tcl. Set ::clock_tree_built before
# this once the tree stands, so that the port budgets follow it.
proc read_scenes {} {
  global slow_libs fast_libs platform_dir dont_use_cells clock_wire_layer
  set fast_libs [corner_libraries FF]
  foreach lib $fast_libs {
    read_liberty $lib
  }

  read_sdc -mode func $::env(LANE_SDC_FUNC)
  read_sdc -mode shift $::env(LANE_SDC_SHIFT)
  define_scene func_slow -mode func -liberty $slow_libs
  define_scene func_fast -mode func -liberty $fast_libs
  define_scene shift_slow -mode shift -liberty $slow_libs
  define_scene shift_fast -mode shift -liberty $fast_libs

  if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    foreach mode {func shift} {
      set_mode $mode
      set_propagated_clock [all_clocks]
    }
  }
  set_mode func

  source $platform_dir/setRC.tcl
  set_wire_rc -clock -layer $clock_wire_layer
  set_dont_use $dont_use_cells
}

proc scene_names {} {
  return {func_slow func_fast shift_slow shift_fast}
}

# Setup and hold of every scene, as a table in the report and in the log
proc report_scene_timing {report_dir prefix} {
  set summary [open $report_dir/${prefix}_timing.rpt w]
  puts $summary [format "%-12s %10s %12s %10s %12s" scene "setup ps" "setup TNS" "hold ps" "hold TNS"]
  foreach scene [scene_names] {
    report_checks -path_delay max -scenes $scene -group_path_count 5 -fields {slew capacitance fanout} \
      > $report_dir/${prefix}_${scene}_setup.rpt
    report_checks -path_delay min -scenes $scene -group_path_count 5 \
      > $report_dir/${prefix}_${scene}_hold.rpt
    set line [format "%-12s %10.1f %12.1f %10.1f %12.1f" $scene \
      [worst_slack -max -scene $scene] [total_negative_slack -max -scene $scene] \
      [worst_slack -min -scene $scene] [total_negative_slack -min -scene $scene]]
    puts $summary $line
    puts "timing $line"
  }
  close $summary
  report_check_types -max_slew -max_capacitance -max_fanout -violators > $report_dir/${prefix}_electrical.rpt
}

# Latency spread of the lane's own clocks at both corners of the main mode
#
# The arrivals are those of the port budgets (midway between early and
# late at each register), so the mean printed here is the latency that the
# top balances to. They come from the sign-off SDC procedures, which the
# constraints have loaded by then.
proc report_clock_trees {report_dir prefix} {
  set built [expr {[info exists ::clock_tree_built] ? $::clock_tree_built : 0}]
  set ::clock_tree_built 1
  set_mode func
  set out [open $report_dir/${prefix}_clocks.rpt w]
  puts $out [format "%-10s %-10s %6s %9s %9s %9s %9s" clock scene sinks "min ps" "mean ps" "max ps" "spread"]
  foreach clock {clk_core clk_adc} {
    dict for {scene pins} [::clock_arrival::sinks $clock] {
      set times [dict values $pins]
      set low [tcl::mathfunc::min {*}$times]
      set high [tcl::mathfunc::max {*}$times]
      set line [format "%-10s %-10s %6d %9.1f %9.1f %9.1f %9.1f" $clock $scene [llength $times] \
        $low [::clock_arrival::mean $pins] $high [expr {$high - $low}]]
      puts $out $line
      puts "clock $line"
    }
  }
  foreach scene {func_slow func_fast} {
    with_output_to_variable skew {report_clock_skew -scenes $scene}
    puts $out "\n$scene\n$skew"
  }
  close $out
  set ::clock_tree_built $built
}

# A grade of its own may change these settings (LANE_SETTINGS names its file).
if {[info exists ::env(LANE_SETTINGS)] && $::env(LANE_SETTINGS) ne ""} {
  source $::env(LANE_SETTINGS)
}
