# Hold slack of every endpoint across the hierarchy at one corner, for the hold record's class split
source [file join [file dirname [info script]] session.tcl]

set out_path [need_env MEASURE_OUT]
set prefix [file rootname $out_path]
foreach mode $modes {
  set_mode $mode
  check_clock_trees 100
}

set out [open_results $out_path {level database parasitics corner mode hold_wns_ps endpoints verdict}]
foreach mode $modes {
  set scene ${mode}_$corner
  set endpoints ${prefix}_${mode}_endpoints.rpt
  report_checks -path_delay min -scenes $scene -format end -group_path_count 10000000 \
    -endpoint_path_count 1 > $endpoints
  set hold [worst_slack -min -scene $scene]
  if {![string is double -strict $hold] || abs($hold) > 1e6} {
    puts "FAIL input: $scene has no timed hold path (slack $hold)"
    exit 2
  }
  csv_row $out [list $level [database_text] $parasitics_note $corner $mode [format %.2f $hold] $endpoints {}]
  puts [format "timing %-5s %-2s flat hold %8.2f ps" $mode $corner $hold]
}
close $out
puts "written $out_path"
