# Setup and hold of one corner, both modes, with every lane copy in the netlist
source [file join [file dirname [info script]] session.tcl]

set out_path [need_env MEASURE_OUT]
set report_dir [file dirname $out_path]
foreach mode $modes {
  set_mode $mode
  check_clock_trees 100
}

set out [open_results $out_path {level database parasitics corner mode setup_wns_ps setup_tns_ps
  hold_wns_ps hold_tns_ps verdict}]
set failures 0
foreach mode $modes {
  set scene ${mode}_$corner
  set setup [worst_slack -max -scene $scene]
  set setup_total [total_negative_slack -max -scene $scene]
  set hold [worst_slack -min -scene $scene]
  set hold_total [total_negative_slack -min -scene $scene]
  foreach value [list $setup $hold] {
    if {![string is double -strict $value] || abs($value) > 1e6} {
      puts "FAIL input: $scene has no timed path (slack $value)"
      exit 2
    }
  }
  set verdict pass
  if {$setup < 0 || $hold < 0} {
    set verdict FAIL
    incr failures
  }
  csv_row $out [list $level [database_text] $parasitics_note $corner $mode [format %.1f $setup] \
    [format %.1f $setup_total] [format %.1f $hold] [format %.1f $hold_total] $verdict]
  puts [format "timing %-4s %-5s %-6s setup %8.1f ps (TNS %10.1f), hold %8.1f ps (TNS %10.1f)" \
    $verdict $mode $corner $setup $setup_total $hold $hold_total]

  report_checks -path_delay max -scenes $scene -group_path_count 3 \
    > $report_dir/flat_${level}_${scene}_setup.rpt
  report_checks -path_delay min -scenes $scene -group_path_count 3 \
    > $report_dir/flat_${level}_${scene}_hold.rpt
}
close $out
puts "written $out_path"
if {$failures > 0} {
  exit 1
}
