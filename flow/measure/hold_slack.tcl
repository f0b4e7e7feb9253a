# Hold slack of every endpoint of one level, one database and one corner, both modes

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

set level [need_env HOLD_LEVEL]
set corner [need_env HOLD_CORNER]
set database [need_env HOLD_DB]
set parasitics [need_env HOLD_PARASITICS]
set out_dir [need_env HOLD_OUT]
set platform_dir [need_env PLATFORM_DIR]
if {$level ni {lane top}} {
  puts "FAIL input: level $level, expected lane or top"
  exit 2
}
if {$corner ni {SS TT FF}} {
  puts "FAIL input: corner $corner, expected SS, TT or FF"
  exit 2
}
if {$parasitics ne "placement"} {
  need_file $parasitics SPEF
}
if {[info exists ::env(HOLD_THREADS)]} {
  set_thread_count $::env(HOLD_THREADS)
}
source flow/$level/settings.tcl
source flow/$level/scenes.tcl

# libraries of this corner alone
#
# LVT comes first, since the first library sets the units. At the top the
# lane's view of the same corner follows, and the SRAM's typical view, the
# only one it has, comes last.
set libs {}
foreach lib [corner_libraries $corner] {
  lappend libs [need_file $lib library]
}
if {$level eq "top"} {
  lappend libs [need_file [need_env HOLD_LANE_VIEWS]/${lane_master}_$corner.lib "lane view"]
  lappend libs [need_file $platform_dir/$sram_lib library]
}
foreach lib $libs {
  read_liberty $lib
}
read_db [need_file $database database]

# constraints
# The port budgets follow the built tree, as they do in the flow from the
# clock tree stage on.
set ::clock_tree_built 1
set modes {func shift}
foreach mode $modes {
  read_sdc -mode $mode [need_file [need_env HOLD_SDC_[string toupper $mode]] "$mode SDC"]
}
foreach mode $modes {
  define_scene ${mode}_$corner -mode $mode -liberty $libs
}
foreach mode $modes {
  set_mode $mode
  set_propagated_clock [all_clocks]
}
set_mode func

# parasitics
#
# Before routing the wires are estimated from placement as the repair stage
# estimates them. After routing a SPEF that leaves more than 1% of the drivers
# bare fails, since their nets would time as ideal wires.
if {$parasitics eq "placement"} {
  source $platform_dir/setRC.tcl
  if {$level eq "top"} {
    set_layer_rc -layer M8 -resistance $m8_resistance
    set_layer_rc -layer M9 -resistance $m9_resistance
  }
  set_wire_rc -clock -layer $clock_wire_layer
  estimate_parasitics -placement
} else {
  read_spef $parasitics
  with_output_to_variable annotation {report_parasitic_annotation}
  if {![regexp {Found (\d+) unannotated drivers} $annotation -> bare]} {
    puts "FAIL input: unreadable parasitic annotation report"
    exit 2
  }
  set net_count [llength [get_nets -hierarchical *]]
  puts "parasitics: $bare drivers without parasitics, $net_count nets"
  if {$bare > 0.01 * $net_count} {
    puts "FAIL input: $bare drivers have no parasitics from $parasitics"
    exit 2
  }
}

# endpoints
# Every endpoint of every path group, the worst path of each, so that the
# classes can be judged outside. The timer's own worst slack goes beside them
# as a check on the reading.
file mkdir $out_dir
set summary [open $out_dir/summary.txt w]
puts $summary "level $level"
puts $summary "corner $corner"
puts $summary "database $database"
puts $summary "parasitics $parasitics"
foreach mode $modes {
  set scene ${mode}_$corner
  report_checks -path_delay min -scenes $scene -format end -group_path_count 10000000 \
    -endpoint_path_count 1 > $out_dir/${mode}_endpoints.rpt
  report_checks -path_delay min -scenes $scene -group_path_count 3 > $out_dir/${mode}_hold.rpt
  set worst [worst_slack -min -scene $scene]
  if {![string is double -strict $worst] || abs($worst) > 1e6} {
    puts "FAIL input: $scene has no timed hold path (slack $worst)"
    exit 2
  }
  puts $summary [format "worst %s %.2f" $mode $worst]
  puts [format "hold %-5s %-2s %-9s worst %8.2f ps" $mode $corner $level $worst]
}
puts $summary "end"
close $summary
puts "written $out_dir/summary.txt"
