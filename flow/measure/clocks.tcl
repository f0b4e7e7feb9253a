# Clock insertion and skew of one level at one corner, from the clock ports to the registers
source [file join [file dirname [info script]] session.tcl]

set out_path [need_env MEASURE_OUT]

# limits
# A lane alone is held to its share of the insertion: 300 ps of clk_core
# from its pin, and clk_adc less the 60 ps of the top's root mux.
if {$level eq "top"} {
  set limits {clk_core {600 100} clk_adc* {350 80}}
} else {
  set limits {clk_core {300 80} clk_adc {290 80}}
}
set lane_skew_limit 80
set leaf_fanout_limit 100

proc limit_of {clock index} {
  foreach {pattern pair} $::limits {
    if {[string match $pattern $clock]} {
      return [lindex $pair $index]
    }
  }
  return ""
}

# Clock gates and macros are no sinks. The SRAM clock pins run early on
# purpose, to cover the SRAM's input hold.
proc is_gate {cell} {
  return [string match ICG* [get_property [get_lib_cells -of_objects $cell] name]]
}

# The scopes of a sink: the whole clock, and at the top its lane or the top's own.
proc sink_scopes {name} {
  set scopes {all}
  foreach inst $::lane_instances {
    if {[string first $inst/ $name] == 0} {
      lappend scopes $inst
      return $scopes
    }
  }
  if {$::level eq "top"} {
    lappend scopes top
  }
  return $scopes
}

set clocks {}
foreach clock [all_clocks] {
  set name [get_name $clock]
  if {[limit_of $name 0] ne ""} {
    lappend clocks $name
  }
}
if {[llength $clocks] == 0} {
  puts "FAIL input: no clk_core or clk_adc clock in [database_text]"
  exit 2
}

set out [open_results $out_path {level database parasitics corner clock scope sinks earliest_ps
  insertion_ps insertion_limit_ps skew_ps skew_limit_ps verdict}]
set failures 0
foreach clock [lsort $clocks] {
  set pins [all_registers -clock_pins -rise_clock $clock -edge_triggered]
  set arrivals [dict create]
  set leaf_fanout [dict create]
  foreach pin $pins {
    set cell [get_cells -of_objects $pin]
    if {[is_gate $cell] || [get_property $cell is_macro]} {
      continue
    }
    set late [get_property $pin arrival_max_rise]
    if {$late eq "" || $late eq "INF" || $late eq "-INF"} {
      puts "FAIL input: $clock reaches [get_full_name $pin] with no arrival"
      exit 2
    }
    dict incr leaf_fanout [get_full_name [get_nets -of_objects $pin]]
    foreach scope [sink_scopes [get_full_name $pin]] {
      dict lappend arrivals $scope $late
    }
  }
  if {![dict exists $arrivals all]} {
    puts "FAIL input: $clock reaches no register"
    exit 2
  }

  set widest [tcl::mathfunc::max {*}[dict values $leaf_fanout]]
  if {$widest > $leaf_fanout_limit} {
    puts "FAIL input: no clock tree for $clock in [database_text]: one net drives $widest register clock pins"
    exit 2
  }

  dict for {scope times} $arrivals {
    set low [tcl::mathfunc::min {*}$times]
    set high [tcl::mathfunc::max {*}$times]
    set skew [expr {$high - $low}]
    set insertion_limit [limit_of $clock 0]
    set skew_limit [limit_of $clock 1]
    if {$scope ne "all" && $scope ne "top"} {
      set skew_limit $lane_skew_limit
    }
    set verdict pass
    if {$high >= $insertion_limit || $skew >= $skew_limit} {
      set verdict FAIL
      incr failures
    }
    csv_row $out [list $level [database_text] $parasitics_note $corner $clock $scope [llength $times] \
      [format %.1f $low] [format %.1f $high] $insertion_limit [format %.1f $skew] \
      $skew_limit $verdict]
    puts [format "clock %-4s %-9s %-8s %-6s %5d sinks, insertion %6.1f ps (under %s), skew %5.1f ps (under %s)" \
      $verdict $clock $scope $corner [llength $times] $high $insertion_limit $skew $skew_limit]
  }
}
close $out
puts "written $out_path"
if {$failures > 0} {
  exit 1
}
