# Back-end settings of the top, and the scenes of both modes at SS and FF

# threads
#
# Every back-end stage runs on exactly this many, so that a rerun repeats
# the trees, repairs and routes of the last one.
set back_end_threads 6

# clock trees
set clock_buffers {BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L BUFx16f_ASAP7_75t_L BUFx24_ASAP7_75t_L}
set clock_root_buffer BUFx24_ASAP7_75t_L
set clock_wire_layer M5
set clock_max_skew 60
set top_gate_cell ICGx5_ASAP7_75t_L
set gate_names {u_loop_gate g_line\[0\].u_line_gate g_line\[1\].u_line_gate g_line\[2\].u_line_gate
  g_line\[3\].u_line_gate u_symbol_gate u_framer_gate}

# clk_test legs of the ADC root muxes
#
# In shift mode clk_test reaches a lane's clk_core pin through the core mux and
# the core tree, and its clk_adc pin through the ADC mux alone, which came 30 ps
# earlier at FF and 44 ps at SS. A chain of tree buffers ahead of each ADC mux's
# test input makes up the difference, so that it follows the corner as the core
# tree does. The chain's length and its last buffer are chosen by timing both
# corners.
set test_leg_buffer BUFx6f_ASAP7_75t_L
set test_leg_max_buffers 8
# A release may give the sizes that a leg's last buffer is tried in.
set test_leg_sizes {}
# A leg that ends beyond 5 ps after the last legalization is chosen again alone,
# and again on the routed top, on extracted wires at SS, TT and FF, by the
# threshold voltage of its buffers (flow/top/test_leg_trim.tcl). With the SRAM's
# checks derated, release 1.1's top left lane 1's leg at 22 ps without them.
set test_leg_limit 5.0
set test_leg_route_limit 5.0

# threshold voltages by slack after routing, off unless a release sets a margin
set vt_recovery_margin {}

# A grade may take out hold buffers after routing, on paths with less setup slack
# than this at SS (ps), where their delay fits in the hold slack at every corner.
set hold_trim_setup {}
set hold_trim_rounds 3

# SRAM clocks
#
# The SRAM clock pins come off the tree while it is built and go back
# through a buffer of their own on an early net of their gate's branch. The
# offset is the aim at FF against the mean of the branch's registers. The
# SRAM's input hold, 55 ps after the derate, asks for 34 ps; we aim at 30 ps
# and leave the last few ps to the hold repair. The least delay of the buffer
# rules out nets that could never reach the aim.
set sram_clock_pins {rclk wclk}
set sram_clock_offset 30
set sram_clock_buffer BUFx16f_ASAP7_75t_L
set sram_buffer_least_delay 15

# repair after the tree
#
# Sign-off times one corner a session and read a port's hold at FF in shift
# mode 6 ps worse than our four scenes together, so hold keeps 10 ps.
set hold_margin 10
set hold_buffer_percent 8
set post_cts_setup_margin 10

# routing
set layer_adjustment 0.15
set sram_column_layer M5
set sram_free_layer M6
set sram_free_adjustment 0.05
set sram_column_margin 0.012
set congestion_iterations 100
set route_end_iteration 64

# Detailed routing starts only from a global route without overflow whose
# setup slack at SS is no worse than this, in ps.
set route_setup_floor -20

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

# The slow libraries come from load.tcl. The SRAM has one view, which both
# corners share. Set ::clock_tree_built before this once the tree stands,
# so that the port budgets follow it.
proc read_scenes {} {
  global slow_libs fast_libs platform_dir dont_use_cells clock_wire_layer
  global lane_views lane_master sram_lib m8_resistance m9_resistance
  set fast_libs [corner_libraries FF]
  lappend fast_libs $lane_views/${lane_master}_FF.lib
  foreach lib $fast_libs {
    read_liberty $lib
  }
  lappend fast_libs $platform_dir/$sram_lib

  read_sdc -mode func $::env(TOP_SDC_FUNC)
  read_sdc -mode shift $::env(TOP_SDC_SHIFT)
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
  set_layer_rc -layer M8 -resistance $m8_resistance
  set_layer_rc -layer M9 -resistance $m9_resistance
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
    report_checks -path_delay max -scenes $scene -group_path_count 1 -format end \
      > $report_dir/${prefix}_${scene}_groups.rpt
    set line [format "%-12s %10.1f %12.1f %10.1f %12.1f" $scene \
      [worst_slack -max -scene $scene] [total_negative_slack -max -scene $scene] \
      [worst_slack -min -scene $scene] [total_negative_slack -min -scene $scene]]
    puts $summary $line
    puts "timing $line"
  }
  close $summary
  report_check_types -max_slew -max_capacitance -max_fanout -violators > $report_dir/${prefix}_electrical.rpt
}

# Early and late arrival of a clock at a pin, from the timer's own report
proc clock_arrival_at {pin clock scene} {
  with_output_to_variable text {report_arrival -scene $scene -digits 3 $pin}
  set head "($clock ^) r "
  set at [string first $head $text]
  if {$at < 0} {
    return {}
  }
  if {[scan [string range $text [expr {$at + [string length $head]}] end] %f:%f early late] != 2} {
    return {}
  }
  return [list $early $late]
}

# Lane latency from the view: the mean of the min and max clock tree paths
# at the pin's slew, read off the view's first table entry.
proc lane_pin_latency {lib_file pin_name} {
  set text [read [set channel [open $lib_file]]]
  close $channel
  set start [string first "pin(\"$pin_name\")" $text]
  if {$start < 0} {
    error "no pin $pin_name in $lib_file"
  }
  set values {}
  foreach kind {min_clock_tree_path max_clock_tree_path} {
    set at [string first "timing_type : $kind" $text $start]
    set at [string first "cell_rise" $text $at]
    regexp -start $at {values\("([0-9.]+),} $text -> first
    lappend values $first
  }
  return [expr {([lindex $values 0] + [lindex $values 1]) / 2.0}]
}

# Insertion and skew of every clock of the main mode at both corners
#
# Sinks are the top's registers, each lane's clock pin with the lane's own
# latency added, and the SRAM clock pins. Arrivals are midway between early
# and late. The lane latency is the view's clock tree path at the least
# slew, so a slow edge at the pin makes the lane look a little early.
proc report_clock_trees {report_dir prefix} {
  global lane_views lane_master sram_master
  set clocks {clk_core clk_adc0 clk_adc1 clk_adc2 clk_adc3}
  set_mode func

  # sinks by kind
  set sinks {}
  foreach pin [all_registers -edge_triggered -clock_pins] {
    set master [get_property [$pin instance] ref_name]
    if {$master eq $lane_master || [string match ICG* $master]} {
      continue
    }
    if {$master eq $sram_master} {
      dict lappend sinks sram $pin
    } else {
      dict lappend sinks register $pin
    }
  }
  foreach lane {0 1 2 3} {
    dict lappend sinks lane_core [get_pins u_lane$lane/clk_core]
    dict lappend sinks lane_adc [get_pins u_lane$lane/clk_adc]
  }

  set out [open $report_dir/${prefix}_clocks.rpt w]
  puts $out [format "%-10s %-10s %-9s %6s %9s %9s %9s %9s" clock scene sinks count "min ps" "mean ps" "max ps" "spread"]
  foreach scene {func_slow func_fast} corner {SS FF} {
    set lib_file $lane_views/${lane_master}_$corner.lib
    set offset [dict create register 0.0 sram 0.0 \
      lane_core [lane_pin_latency $lib_file clk_core] lane_adc [lane_pin_latency $lib_file clk_adc]]
    set found {}
    dict for {kind pins} $sinks {
      foreach pin $pins {
        with_output_to_variable text {report_arrival -scene $scene -digits 3 $pin}
        foreach clock $clocks {
          set head "($clock ^) r "
          set at [string first $head $text]
          if {$at >= 0 && [scan [string range $text [expr {$at + [string length $head]}] end] %f:%f early late] == 2} {
            dict lappend found [list $clock $kind] [expr {($early + $late) / 2.0 + [dict get $offset $kind]}]
          }
        }
      }
    }
    foreach clock $clocks {
      set tree {}
      foreach kind {register lane_core lane_adc sram} {
        if {![dict exists $found [list $clock $kind]]} {
          continue
        }
        set times [dict get $found [list $clock $kind]]
        if {$kind ne "sram"} {
          lappend tree {*}$times
        }
        puts $out [clock_line $clock $scene $kind $times]
      }
      if {[llength $tree] == 0} {
        continue
      }
      set line [clock_line $clock $scene tree $tree]
      puts $out $line
      puts "clock $line"
    }
  }
  close $out
}

proc clock_line {clock scene kind times} {
  if {[llength $times] == 0} {
    return [format "%-10s %-10s %-9s %6d" $clock $scene $kind 0]
  }
  set low [tcl::mathfunc::min {*}$times]
  set high [tcl::mathfunc::max {*}$times]
  return [format "%-10s %-10s %-9s %6d %9.1f %9.1f %9.1f %9.1f" $clock $scene $kind [llength $times] \
    $low [expr {[tcl::mathop::+ {*}$times] / [llength $times]}] $high [expr {$high - $low}]]
}

# A grade of its own may change these settings (TOP_SETTINGS names its file).
if {[info exists ::env(TOP_SETTINGS)] && $::env(TOP_SETTINGS) ne ""} {
  source $::env(TOP_SETTINGS)
}
