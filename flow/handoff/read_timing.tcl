# Read-back of a level's timing views at one corner and mode, as the next level's timer reads them

proc fail {what text} {
  puts "FAIL $what: $text"
  exit 1
}

proc need_env {name} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    fail input "$name is not set"
  }
  return $::env($name)
}

proc need_file {path} {
  if {![file isfile $path] || [file size $path] == 0} {
    fail input "no file at $path"
  }
  return $path
}

# Runs one step and fails the read-back on any error, with the timer's message.
proc step {what script} {
  if {[catch {uplevel 1 $script} result]} {
    fail $what [lindex [split $result \n] 0]
  }
  return $result
}

# The SDC is read at the global level and sets variables of its own there, so
# the read-back keeps its own in a procedure.
proc read_back {} {
  set level [need_env HANDOFF_LEVEL]
  set corner [need_env HANDOFF_CORNER]
  set mode [need_env HANDOFF_MODE]
  set views [need_env HANDOFF_VIEWS]
  set report [need_env HANDOFF_REPORT]
  set platform_dir [need_env PLATFORM_DIR]
  need_env SIGNOFF_SDC_PROCS
  puts "read-back $level $corner $mode"

  # libraries
  #
  # Only this corner's libraries are loaded. LVT goes first because the first
  # library sets the units (ps, fF).
  set kit_libs {}
  foreach vt {LVT RVT SLVT} {
    foreach group {AO_%s_%s_nldm_211120.lib.gz INVBUF_%s_%s_nldm_220122.lib.gz
                   OA_%s_%s_nldm_211120.lib.gz SIMPLE_%s_%s_nldm_211120.lib.gz
                   SEQ_%s_%s_nldm_220123.lib} {
      lappend kit_libs [need_file $platform_dir/lib/NLDM/asap7sc7p5t_[format $group $vt $corner]]
    }
  }
  set macro_libs {}
  if {$level eq "agung_tcr"} {
    lappend macro_libs [need_file [need_env HANDOFF_LANE_VIEWS]/tcr_lane_$corner.lib]
    lappend macro_libs [need_file $platform_dir/lib/NLDM/fakeregfile_128x64.lib]
  }
  foreach lib [concat $kit_libs $macro_libs] {
    step liberty {read_liberty $lib}
  }
  puts "PASS libraries: [llength $kit_libs] of the kit at $corner, [llength $macro_libs] of macros"

  # the level's own Liberty view
  #
  # Every port bit of the netlist must be a pin of the view's cell with the
  # same direction, and the view must hold arcs.
  set view_lib [need_file $views/${level}_$corner.lib]
  step "liberty view" {read_liberty $view_lib}
  set view_cell [get_lib_cells -quiet ${level}_$corner/$level]
  if {$view_cell eq ""} {
    fail "liberty view" "no cell $level in library ${level}_$corner of $view_lib"
  }
  set view_pins [dict create]
  foreach pin [get_lib_pins -of_objects $view_cell] {
    if {![$pin is_bus]} {
      dict set view_pins [get_name $pin] [get_property $pin direction]
    }
  }
  set arc_count [llength [$view_cell timing_arc_sets]]
  if {$arc_count == 0} {
    fail "liberty view" "$level in $view_lib has no timing arcs"
  }

  # netlist
  set netlist [need_file $views/$level.v]
  step netlist {read_verilog $netlist}
  if {![step netlist {link_design -no_black_boxes $level}]} {
    fail netlist "$level of $netlist does not link without black boxes"
  }
  set instance_count [llength [get_cells *]]
  puts "PASS netlist: [file tail $netlist] linked, $instance_count instances, none a black box"

  set mismatches {}
  set port_count 0
  foreach port [get_ports *] {
    incr port_count
    set name [get_full_name $port]
    set direction [get_property $port direction]
    if {![dict exists $view_pins $name]} {
      lappend mismatches "port $name has no pin"
    } elseif {[dict get $view_pins $name] ne $direction} {
      lappend mismatches "port $name is $direction, its pin [dict get $view_pins $name]"
    }
    dict unset view_pins $name
  }
  foreach name [dict keys $view_pins] {
    lappend mismatches "pin $name is no port"
  }
  if {[llength $mismatches] > 0} {
    fail "liberty view" "[llength $mismatches] differences from the netlist, such as [lindex $mismatches 0]"
  }
  puts "PASS liberty view: [file tail $view_lib], cell $level, $port_count pins as the netlist's ports, $arc_count arc sets"

  # constraints
  #
  # The port budgets follow the tree's mean arrival once ::clock_tree_built is
  # set, as at sign-off.
  set sdc [need_file $views/${level}_$mode.sdc]
  set ::clock_tree_built 1
  step sdc {read_sdc $sdc}
  set clock_count [llength [all_clocks]]
  if {$clock_count == 0} {
    fail sdc "[file tail $sdc] defines no clock"
  }
  set_propagated_clock [all_clocks]
  puts "PASS sdc: [file tail $sdc], clocks [join [lsort [lmap clock [all_clocks] {get_name $clock}]] {, }]"

  # parasitics
  #
  # Outputs that drive nothing (an adder's unused carry, say) are left bare
  # by the extraction, so up to 1% of the drivers may be.
  set spef [need_file $views/${level}_$corner.spef]
  step spef {read_spef $spef}
  with_output_to_variable annotation {report_parasitic_annotation}
  if {![regexp {Found (\d+) unannotated drivers} $annotation -> bare]} {
    fail spef "unreadable parasitic annotation report"
  }
  set net_count [llength [get_nets *]]
  if {$bare > 0.01 * $net_count} {
    fail spef "$bare of $net_count nets have no parasitics from [file tail $spef]"
  }
  puts "PASS spef: [file tail $spef], $bare drivers without parasitics on $net_count nets"

  # timing
  file mkdir [file dirname $report]
  step report_checks {report_checks -path_delay max -group_path_count 3 > ${report}_setup.rpt}
  step report_checks {report_checks -path_delay min -group_path_count 3 > ${report}_hold.rpt}
  set setup [worst_slack -max]
  set hold [worst_slack -min]
  foreach value [list $setup $hold] {
    if {![string is double -strict $value] || abs($value) > 1e6} {
      fail report_checks "no timed path (slack $value)"
    }
  }
  puts [format "PASS report_checks: setup %.1f ps, hold %.1f ps" $setup $hold]
}

read_back
