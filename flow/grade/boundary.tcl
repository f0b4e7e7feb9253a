# Setup slack of every lane port in functional mode at one corner: at the lane
# level through the port, or flat through each lane copy's pin, for the split of
# the lane's port budgets.
source flow/measure/session.tcl

set out_path [need_env MEASURE_OUT]
set_mode func
check_clock_trees 100
set scene func_$corner

proc worst_through {args} {
  set ends [find_timing_paths -path_delay max -scenes $::scene -group_path_count 1 -endpoint_path_count 1 {*}$args]
  if {[llength $ends] == 0} {
    return ""
  }
  return [format %.1f [get_property [lindex $ends 0] slack]]
}

set out [open_results $out_path {level corner port direction instance slack_ps}]
set skipped {clk_core clk_adc rst_core_n rst_adc_n scan_en test_mode}
set count 0
foreach port [get_ports *] {
  set name [get_name $port]
  set base [regsub {\[\d+\]$} $name ""]
  if {$base in $skipped || $base in {scan_in scan_out adc_data adc_frame}} {
    continue
  }
  set direction [get_property $port direction]
  if {$level eq "lane"} {
    set slack [expr {$direction eq "input" ? [worst_through -from $port] : [worst_through -to $port]}]
    if {$slack ne ""} {
      csv_row $out [list lane $corner $name $direction "" $slack]
      incr count
    }
  }
}
if {$level eq "top"} {
  foreach inst $lane_instances {
    foreach pin [get_pins $inst/*] {
      set name [get_name $pin]
      set base [regsub {\[\d+\]$} $name ""]
      if {$base in $skipped || $base in {scan_in scan_out adc_data adc_frame}} {
        continue
      }
      set slack [worst_through -through $pin]
      if {$slack ne ""} {
        csv_row $out [list flat $corner $name [get_property $pin direction] $inst $slack]
        incr count
      }
    }
  }
}
close $out
puts "boundary: $count port slacks written to $out_path"
