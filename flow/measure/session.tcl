# Timing session of one corner: netlists, libraries, both modes, parasitics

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
set level [need_env MEASURE_LEVEL]
set platform_dir [need_env PLATFORM_DIR]
set parasitics [expr {[info exists ::env(MEASURE_PARASITICS)] ? $::env(MEASURE_PARASITICS) : "required"}]
if {$corner ni {SS TT FF}} {
  puts "FAIL input: corner $corner, expected SS, TT or FF"
  exit 2
}
if {$level ni {lane top}} {
  puts "FAIL input: level $level, expected lane or top"
  exit 2
}
if {[info exists ::env(MEASURE_THREADS)]} {
  set_thread_count $::env(MEASURE_THREADS)
}

# An unbuilt tree leaves one net on many register clock pins. The placed
# top may pass without a tree only under MEASURE_PARASITICS=placed.
proc widest_clock_net {clock} {
  set fanout [dict create]
  foreach pin [all_registers -clock_pins -rise_clock $clock -edge_triggered] {
    dict incr fanout [get_full_name [get_nets -of_objects $pin]]
  }
  if {[dict size $fanout] == 0} {
    return 0
  }
  return [tcl::mathfunc::max {*}[dict values $fanout]]
}

proc check_clock_trees {limit} {
  foreach clock [all_clocks] {
    set widest [widest_clock_net $clock]
    if {$widest <= $limit} {
      continue
    }
    if {$::parasitics eq "placed"} {
      set ::parasitics_note "$::parasitics_note, [get_name $clock] without a tree"
      continue
    }
    puts "FAIL input: no clock tree for [get_name $clock] in [database_text]: one net drives $widest register clock pins"
    exit 2
  }
}

# The databases that the netlists were written from, where the caller names them
proc source_of {netlist name} {
  if {[info exists ::env($name)] && $::env($name) ne ""} {
    return $::env($name)
  }
  return $netlist
}

proc database_text {} {
  set lane [source_of $::lane_netlist MEASURE_LANE_DEF]
  if {$::level eq "top"} {
    return "[source_of $::top_netlist MEASURE_TOP_DEF] with $lane"
  }
  return $lane
}

proc open_results {path header} {
  file mkdir [file dirname $path]
  set out [open $path w]
  puts $out [join $header ,]
  return $out
}

proc csv_row {out fields} {
  set quoted {}
  foreach field $fields {
    if {[regexp {[,"]} $field]} {
      set field "\"[string map {\" \"\"} $field]\""
    }
    lappend quoted $field
  }
  puts $out [join $quoted ,]
}

# views
read_lef $platform_dir/lef/asap7_tech_1x_201209.lef
foreach flavour {L R SL} {
  read_lef $platform_dir/lef/asap7sc7p5t_28_${flavour}_1x_220121a.lef
}
read_lef $platform_dir/lef/fakeregfile_128x64.lef

# LVT goes first because the first library sets the units (ps). The SRAM has
# a typical view only, which serves every corner under its own derate.
set corner_libs {}
foreach vt {LVT RVT SLVT} {
  foreach group {AO_%s_%s_nldm_211120.lib.gz INVBUF_%s_%s_nldm_220122.lib.gz
                 OA_%s_%s_nldm_211120.lib.gz SIMPLE_%s_%s_nldm_211120.lib.gz
                 SEQ_%s_%s_nldm_220123.lib} {
    lappend corner_libs [need_file $platform_dir/lib/NLDM/asap7sc7p5t_[format $group $vt $corner] library]
  }
}
lappend corner_libs [need_file $platform_dir/lib/NLDM/fakeregfile_128x64.lib library]
foreach lib $corner_libs {
  read_liberty $lib
}

# netlists
set lane_netlist [need_file [need_env MEASURE_LANE_NETLIST] "lane netlist"]
set lane_instances {}
read_verilog $lane_netlist
if {$level eq "top"} {
  set top_netlist [need_file [need_env MEASURE_TOP_NETLIST] "top netlist"]
  read_verilog $top_netlist
  link_design -hier agung_tcr
  set lane_instances [need_env MEASURE_LANE_INSTANCES]
  foreach inst $lane_instances {
    if {[get_cells -quiet $inst] eq ""} {
      puts "FAIL input: the top netlist has no instance $inst"
      exit 2
    }
  }
} else {
  link_design tcr_lane
}

# modes
# The clock measurement reads the functional mode alone, so that no test
# clock reaches a register pin beside the functional one.
set modes [expr {[info exists ::env(MEASURE_MODES)] ? $::env(MEASURE_MODES) : "func shift"}]

# The port budgets of the constraints take the tree's mean arrival once this
# flag is set, and the ideal clock edge before. Every database measured here
# holds its trees, so the flag is set before the constraints are read.
set ::clock_tree_built 1
foreach mode $modes {
  read_sdc -mode $mode [need_file [need_env MEASURE_SDC_[string toupper $mode]] "$mode SDC"]
}
foreach mode $modes {
  define_scene ${mode}_$corner -mode $mode -liberty $corner_libs
}

# lanes' own crossings
#
# The top's functional constraints time each lane as a block and except only
# the scan ports of the lanes' ADC chains. Read flat, the synchronizers inside
# lane N join its clk_adcN registers to clk_core, and they get the lane's own
# bound of one clk_core period and hold exception (constraints/tcr_lane_func.sdc). Only lane N has
# clk_adcN registers, so naming them keeps every other path between the
# clocks timed.
if {$level eq "top" && "func" in $modes} {
  set_mode func
  set core_period [get_property [get_clocks clk_core] period]
  foreach inst $lane_instances {
    set lane [string index $inst end]
    set adc_registers [all_registers -clock clk_adc$lane]
    if {[llength $adc_registers] == 0} {
      puts "FAIL input: no clk_adc$lane registers in $inst"
      exit 2
    }
    set_max_delay $core_period -ignore_clock_latency -from $adc_registers -to [get_clocks clk_core]
    set_false_path -hold -from $adc_registers -to [get_clocks clk_core]
    set_max_delay $core_period -ignore_clock_latency -from [get_clocks clk_core] -to $adc_registers
    set_false_path -hold -from [get_clocks clk_core] -to $adc_registers
  }
}

# parasitics
#
# A level without its SPEF is a failure. MEASURE_PARASITICS=placed lets the
# top run without its own SPEF while it is only placed, and =none lets a
# test case run without any. Either is written into every result row.
set parasitics_note "SPEF"
if {$level eq "top"} {
  set lane_spef [need_file [need_env MEASURE_LANE_SPEF] "lane SPEF"]
  set parasitics_note "$lane_spef in each lane"
  foreach inst $lane_instances {
    read_spef -path $inst $lane_spef
  }
  if {[info exists ::env(MEASURE_TOP_SPEF)] && [file isfile $::env(MEASURE_TOP_SPEF)]} {
    read_spef $::env(MEASURE_TOP_SPEF)
    set parasitics_note "$::env(MEASURE_TOP_SPEF), $parasitics_note"
  } elseif {$parasitics eq "placed"} {
    set parasitics_note "none in the top, $parasitics_note"
  } else {
    puts "FAIL input: no top SPEF at [expr {[info exists ::env(MEASURE_TOP_SPEF)] ? $::env(MEASURE_TOP_SPEF) : {(not set)}}]"
    exit 2
  }
} elseif {$parasitics eq "none"} {
  set parasitics_note "no parasitics"
} else {
  set parasitics_note [need_file [need_env MEASURE_LANE_SPEF] "lane SPEF"]
  read_spef $parasitics_note
}

# A SPEF that misses the netlist leaves its drivers bare, which would time as
# ideal wires. Outputs that drive nothing (an adder's unused carry, say) are
# bare too, so up to 1% of the nets may be.
if {$parasitics_note ne "no parasitics"} {
  with_output_to_variable annotation {report_parasitic_annotation}
  if {![regexp {Found (\d+) unannotated drivers} $annotation -> bare]} {
    puts "FAIL input: unreadable parasitic annotation report"
    exit 2
  }
  set net_count [llength [get_nets -hierarchical *]]
  puts "parasitics: $bare drivers without parasitics, $net_count nets"
  if {$bare > 0.01 * $net_count && $parasitics ne "placed"} {
    puts "FAIL input: $bare drivers have no parasitics in [database_text]"
    exit 2
  }
}

foreach mode $modes {
  set_mode $mode
  set_propagated_clock [all_clocks]
}
set_mode [lindex $modes 0]
