# Lane timing on extracted parasitics, both modes at SS, TT and FF, one corner a session
set corner_names {SS slow TT typical FF fast}

# Timing repeats at any thread count, so a caller may lower it.
proc timing_threads {threads} {
  if {[info exists ::env(TIMING_THREADS)]} {
    return [expr {min($threads, $::env(TIMING_THREADS))}]
  }
  return $threads
}

# setup and hold of one corner
#
# The parent session starts this one with ROUTED_CORNER set. Only that
# corner's libraries are loaded, and both modes are timed on the SPEF that
# the parent wrote.
if {[info exists ::env(ROUTED_CORNER)]} {
  set corner $::env(ROUTED_CORNER)
  set name [dict get $corner_names $corner]
  source flow/lane/settings.tcl
  source flow/lane/scenes.tcl
  set platform_dir $::env(PLATFORM_DIR)
  set build_dir $::env(LANE_BUILD)
  set report_dir $build_dir/reports
  set_thread_count [timing_threads $back_end_threads]

  set libs [corner_libraries $corner]
  foreach lib $libs {
    read_liberty $lib
  }
  read_db $build_dir/14_final.odb

  set ::clock_tree_built 1
  read_sdc -mode func $::env(LANE_SDC_FUNC)
  read_sdc -mode shift $::env(LANE_SDC_SHIFT)
  set scenes [list func_$name shift_$name]
  define_scene func_$name -mode func -liberty $libs
  define_scene shift_$name -mode shift -liberty $libs
  foreach mode {func shift} {
    set_mode $mode
    set_propagated_clock [all_clocks]
  }
  set_mode func
  source $platform_dir/setRC.tcl
  set_wire_rc -clock -layer $clock_wire_layer
  foreach scene $scenes {
    read_spef -corner $scene $build_dir/final.spef
  }

  foreach scene $scenes {
    report_checks -path_delay max -scenes $scene -group_path_count 5 -fields {slew capacitance fanout} \
      > $report_dir/routed_${scene}_setup.rpt
    report_checks -path_delay min -scenes $scene -group_path_count 5 \
      > $report_dir/routed_${scene}_hold.rpt
    puts [format "timing %-14s %10.1f %12.1f %10.1f %12.1f" $scene \
      [worst_slack -max -scene $scene] [total_negative_slack -max -scene $scene] \
      [worst_slack -min -scene $scene] [total_negative_slack -min -scene $scene]]
  }
  report_check_types -max_slew -max_capacitance -max_fanout -violators > $report_dir/routed_${name}_electrical.rpt
  exit
}

set previous_stage 14_final
source flow/lane/load.tcl
source flow/lane/scenes.tcl
source flow/lane/hold_buffers.tcl
set_thread_count [timing_threads $back_end_threads]
set ::clock_tree_built 1
read_scenes

set report_dir $build_dir/reports
# The SPEF is written beside the old one and moved over it, so that a session
# reading it meanwhile never sees half a file.
extract_parasitics -ext_model_file $platform_dir/$extraction_rules
write_spef $build_dir/final.spef.new
file rename -force $build_dir/final.spef.new $build_dir/final.spef
read_spef $build_dir/final.spef
report_clock_trees $report_dir routed
report_hold_buffers $report_dir/routed_hold_buffers.rpt
report_design_area

# Setup and hold come from a session per corner, as at sign-off.
set summary [open $report_dir/routed_timing.rpt w]
puts $summary [format "%-14s %10s %12s %10s %12s" scene "setup ps" "setup TNS" "hold ps" "hold TNS"]
foreach {corner name} $corner_names {
  set log $build_dir/logs/routed_timing_$corner.log
  set ::env(ROUTED_CORNER) $corner
  if {[catch {exec [info nameofexecutable] -exit [info script] > $log 2>@1} message]} {
    puts "timing session $corner failed, see $log: [lindex [split $message \n] 0]"
    exit 1
  }
  set lines [lsearch -all -inline -regexp [split [read [set channel [open $log]]] \n] {^timing (func|shift)_}]
  close $channel
  if {[llength $lines] != 2} {
    puts "timing session $corner: [llength $lines] scenes in $log, expected 2"
    exit 1
  }
  foreach line $lines {
    puts $summary [string range $line 7 end]
    puts $line
  }
}
unset ::env(ROUTED_CORNER)
close $summary
puts [format "stage routed_timing: %.1f s" [expr {([clock milliseconds] - $stage_start) / 1000.0}]]
