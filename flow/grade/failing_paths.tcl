# Every setup endpoint below a slack bound, with its path's start, clocks and slack, for
# the grade's plan of closure. One corner a session, as the project's measurements run.
source flow/measure/session.tcl

set out_path [need_env MEASURE_OUT]
set bound [expr {[info exists ::env(PATHS_SLACK_MAX)] ? $::env(PATHS_SLACK_MAX) : 0.0}]
foreach mode $modes {
  set_mode $mode
  check_clock_trees 100
}

# A unit is the first level of hierarchy below the top, or below a lane.
proc unit_of {object} {
  set parts [split [get_full_name $object] /]
  if {[llength $parts] == 1} {
    return port
  }
  if {[string match u_lane* [lindex $parts 0]] && [llength $parts] > 2} {
    return [lindex $parts 0]/[lindex $parts 1]
  }
  return [lindex $parts 0]
}

set out [open_results $out_path {level corner mode endpoint startpoint start_clock end_clock slack_ps
  data_arrival_ps required_ps logic_depth}]
foreach mode $modes {
  set scene ${mode}_$corner
  set ends [find_timing_paths -path_delay max -scenes $scene -group_path_count 200000 \
    -endpoint_path_count 1 -slack_max $bound -sort_by_slack]
  foreach end $ends {
    set start_clock [get_property $end startpoint_clock]
    set end_clock [get_property $end endpoint_clock]
    set points [get_property $end points]
    csv_row $out [list $level $corner $mode [get_full_name [get_property $end endpoint]] \
      [get_full_name [get_property $end startpoint]] \
      [expr {$start_clock eq "" ? "" : [get_name $start_clock]}] [expr {$end_clock eq "" ? "" : [get_name $end_clock]}] \
      [format %.1f [get_property $end slack]] [format %.1f [get_property $end arrival]] \
      [format %.1f [get_property $end required]] [expr {[llength $points]}]]
  }
  # the worst path of each pair of units, in full
  set worst_of [dict create]
  foreach end $ends {
    set pair "[unit_of [get_property $end startpoint]] [unit_of [get_property $end endpoint]]"
    if {![dict exists $worst_of $pair]} {
      dict set worst_of $pair $end
    }
  }
  set detail [file rootname $out_path]_${mode}_classes.rpt
  close [open $detail w]
  dict for {pair end} $worst_of {
    set channel [open $detail a]
    puts $channel "=== $pair: worst [format %.1f [get_property $end slack]] ps"
    close $channel
    report_checks -path_delay max -scenes $scene -from [get_property $end startpoint] \
      -to [get_property $end endpoint] -fields {slew capacitance fanout} >> $detail
  }
  puts [format "paths %-5s %-3s %6d endpoints at or below %.1f ps, worst %.1f ps" $mode $corner [llength $ends] \
    $bound [worst_slack -max -scene $scene]]
  report_checks -path_delay max -scenes $scene -group_path_count 20 -endpoint_path_count 1 \
    -fields {slew capacitance fanout} > [file rootname $out_path]_${mode}.rpt
}
close $out
puts "written $out_path"
