# clk_test at each lane's two clock pins in shift mode, at one corner a session
#
# In shift mode clk_test reaches a lane's clk_core pin through the core mux and
# tree, and its clk_adc pin through the ADC mux and the test leg that the top's
# clock stage chose for it. The lane's shift constraints allow the two pins to
# differ by 10 ps either way (the specification's clock table, clk_test). The
# top is read as its sign-off reads it: the routed netlist with its SPEF, the lanes
# as their timing view of this corner, and only this corner's libraries, so
# that no other corner's delays reach the pins. Each pin's time is the middle
# of its early and late arrival, as the clock stage judged the legs.
#
# flow/measure/sessions.sh runs it at each corner (make measure-test-legs).
# MEASURE_PARASITICS=none lets a test case run without a SPEF; it is written
# into every row.

proc need_env {name} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    puts "FAIL input: $name is not set"
    exit 2
  }
  return $::env($name)
}

proc need_file {path what} {
  if {![file isfile $path] || [file size $path] == 0} {
    puts "FAIL input: no $what at $path"
    exit 2
  }
  return $path
}

set corner [need_env MEASURE_CORNER]
if {$corner ni {SS TT FF}} {
  puts "FAIL input: corner $corner, expected SS, TT or FF"
  exit 2
}
set platform_dir [need_env PLATFORM_DIR]
set out_path [need_env MEASURE_OUT]
set lane_lib [need_file [need_env MEASURE_LANE_VIEWS]/tcr_lane_$corner.lib "lane timing view"]
set parasitics [expr {[info exists ::env(MEASURE_PARASITICS)] ? $::env(MEASURE_PARASITICS) : "required"}]
set limit_ps 10.0
set lanes {0 1 2 3}
if {[info exists ::env(MEASURE_THREADS)]} {
  set_thread_count $::env(MEASURE_THREADS)
}

# libraries of this corner, LVT first for the units (ps)
foreach vt {LVT RVT SLVT} {
  foreach group {AO_%s_%s_nldm_211120.lib.gz INVBUF_%s_%s_nldm_220122.lib.gz
                 OA_%s_%s_nldm_211120.lib.gz SIMPLE_%s_%s_nldm_211120.lib.gz
                 SEQ_%s_%s_nldm_220123.lib} {
    read_liberty [need_file $platform_dir/lib/NLDM/asap7sc7p5t_[format $group $vt $corner] library]
  }
}
read_liberty [need_file $platform_dir/lib/NLDM/fakeregfile_128x64.lib library]
read_liberty $lane_lib

# the top, from the netlist that flow/measure/export_netlist.tcl wrote of its
# DEF (the SPEF's names match a netlist read so)
read_lef [need_file $platform_dir/lef/asap7_tech_1x_201209.lef "technology LEF"]
foreach flavour {L R SL} {
  read_lef [need_file $platform_dir/lef/asap7sc7p5t_28_${flavour}_1x_220121a.lef "cell LEF"]
}
read_lef [need_file $platform_dir/lef/fakeregfile_128x64.lef "SRAM LEF"]
read_lef [need_file [need_env MEASURE_LANE_LEF] "lane LEF"]
set netlist [need_file [need_env MEASURE_TOP_NETLIST] "top netlist"]
set database $netlist
if {[info exists ::env(MEASURE_TOP_DEF)] && $::env(MEASURE_TOP_DEF) ne ""} {
  set database $::env(MEASURE_TOP_DEF)
}
read_verilog $netlist
link_design agung_tcr
foreach lane $lanes {
  foreach pin {clk_core clk_adc} {
    if {[get_pins -quiet u_lane$lane/$pin] eq ""} {
      puts "FAIL input: $database has no pin u_lane$lane/$pin"
      exit 2
    }
  }
}

set ::clock_tree_built 1
read_sdc [need_file [need_env MEASURE_SDC_SHIFT] "shift SDC"]
if {[get_clocks -quiet clk_test] eq ""} {
  puts "FAIL input: the shift SDC defines no clk_test"
  exit 2
}
set_propagated_clock [all_clocks]

if {$parasitics eq "none"} {
  set parasitics_note "no parasitics"
} else {
  set parasitics_note [need_file [need_env MEASURE_TOP_SPEF] "top SPEF"]
  read_spef $parasitics_note
  with_output_to_variable annotation {report_parasitic_annotation}
  if {![regexp {Found (\d+) unannotated drivers} $annotation -> bare]} {
    puts "FAIL input: unreadable parasitic annotation report"
    exit 2
  }
  set net_count [llength [get_nets *]]
  if {$bare > 0.01 * $net_count} {
    puts "FAIL input: $bare of $net_count drivers have no parasitics in $parasitics_note"
    exit 2
  }
}

# early and late clk_test arrival at a pin. Shift mode has clk_test alone, so
# the pin's own arrival times are clk_test's.
if {[llength [all_clocks]] != 1} {
  puts "FAIL input: shift mode has clocks [lmap clock [all_clocks] {get_name $clock}], expected clk_test alone"
  exit 2
}
proc test_arrival {pin} {
  set early [get_property [get_pins $pin] arrival_min_rise]
  set late [get_property [get_pins $pin] arrival_max_rise]
  if {![string is double -strict $early] || ![string is double -strict $late]
      || abs($early) > 1e6 || abs($late) > 1e6} {
    puts "FAIL input: clk_test does not reach $pin (arrival $early to $late)"
    exit 2
  }
  return [list $early $late]
}

file mkdir [file dirname $out_path]
set out [open $out_path w]
puts $out [join {level database parasitics corner lane clk_core_early_ps clk_core_late_ps clk_adc_early_ps
  clk_adc_late_ps offset_ps limit_ps verdict} ,]
set failures 0
foreach lane $lanes {
  set core [test_arrival u_lane$lane/clk_core]
  set adc [test_arrival u_lane$lane/clk_adc]
  set offset [expr {([lindex $core 0] + [lindex $core 1]) / 2.0 - ([lindex $adc 0] + [lindex $adc 1]) / 2.0}]
  set verdict pass
  if {abs($offset) > $limit_ps} {
    set verdict FAIL
    incr failures
  }
  puts $out [join [list top $database $parasitics_note $corner $lane \
    {*}[lmap value [concat $core $adc] {format %.1f $value}] [format %+.1f $offset] \
    "within $limit_ps" $verdict] ,]
  puts [format "clock %-4s clk_test lane %d %s: clk_core %.1f, clk_adc %.1f ps, offset %+.1f ps (within %.0f)" \
    $verdict $lane $corner [expr {([lindex $core 0] + [lindex $core 1]) / 2.0}] \
    [expr {([lindex $adc 0] + [lindex $adc 1]) / 2.0}] $offset $limit_ps]
}
close $out
puts "written $out_path"
if {$failures > 0} {
  exit 1
}
