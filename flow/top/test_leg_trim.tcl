# clk_test legs after routing, by threshold voltage
#
# The clock stage chooses each ADC mux's clk_test leg on placement estimates,
# where a buffer more moves a lane's two clock pins about 40 ps apart and a
# size a few ps. Routing then adds its own few ps, and a leg chosen at 9 ps can
# end beyond the 10 ps window that the lane's shift constraints allow between
# its clk_core and clk_adc pins. Where a leg's routed offset exceeds
# test_leg_route_limit at SS, TT or FF, each of its buffers may take the same
# cell in another threshold voltage. Such a cell has the same outline and pins,
# so no wire moves and the routed database stays as it is. Every combination
# is timed on extracted wires, one corner a session with only that corner's
# libraries, as sign-off and make measure-test-legs read the top, and the one
# with the smallest offset over the three corners is kept when it does better
# than the leg as routed. reports/route_test_legs.rpt gives each leg before and
# after.
set leg_corners {SS TT FF}

# the leg's buffers of a lane in order from clk_test, and their cells
proc leg_buffers {block lane} {
  set buffers {}
  for {set index 0} {1} {incr index} {
    set inst [$block findInst clkbuf_test_adc${lane}_$index]
    if {$inst eq "NULL"} {
      return $buffers
    }
    lappend buffers $inst
  }
}

# offset of a lane's clk_core pin over its clk_adc pin, each the middle of its
# early and late clk_test arrival (ps)
proc leg_offset {lane} {
  set middle {}
  foreach name {clk_core clk_adc} {
    set pin [get_pins u_lane$lane/$name]
    set early [get_property $pin arrival_min_rise]
    set late [get_property $pin arrival_max_rise]
    if {$early eq "" || $late eq "" || $early eq "INF" || $late eq "INF" || $early eq "-INF" || $late eq "-INF"} {
      error "test leg trim: clk_test does not reach u_lane$lane/$name"
    }
    lappend middle [expr {($early + $late) / 2.0}]
  }
  return [expr {[lindex $middle 0] - [lindex $middle 1]}]
}

# every combination of threshold voltages over a leg's buffers, as lists of cells
proc leg_combinations {masters} {
  set combinations {{}}
  foreach master $masters {
    if {![regexp {^(.*_ASAP7_75t_)(L|R|SL)$} $master -> stem]} {
      error "test leg trim: $master is not a cell of the kit's three threshold voltages"
    }
    set next {}
    foreach combination $combinations {
      foreach flavour {L R SL} {
        lappend next [concat $combination [list $stem$flavour]]
      }
    }
    set combinations $next
  }
  return $combinations
}

# one corner: the offset of every lane under every combination
if {[info exists ::env(LEG_CORNER)]} {
  set corner $::env(LEG_CORNER)
  source flow/top/settings.tcl
  source flow/top/scenes.tcl
  set platform_dir $::env(PLATFORM_DIR)
  set lane_views $::env(TOP_LANE_VIEWS)
  set_thread_count $back_end_threads

  set libs [corner_libraries $corner]
  lappend libs $lane_views/${lane_master}_$corner.lib $platform_dir/$sram_lib
  foreach lib $libs {
    read_liberty $lib
  }
  read_db $::env(LEG_DB)
  set ::clock_tree_built 1
  read_sdc $::env(TOP_SDC_SHIFT)
  set_propagated_clock [all_clocks]
  read_spef $::env(LEG_SPEF)

  set block [ord::get_db_block]
  set out [open $::env(LEG_OUT) w]
  foreach lane {0 1 2 3} {
    set buffers [leg_buffers $block $lane]
    set routed [lmap inst $buffers {[$inst getMaster] getName}]
    puts $out [list routed $lane [join $routed ,] [leg_offset $lane]]
    if {[llength $buffers] == 0} {
      continue
    }
    foreach combination [leg_combinations $routed] {
      foreach inst $buffers master $combination {
        replace_cell [get_cells [$inst getName]] [get_lib_cells $master]
      }
      puts $out [list trial $lane [join $combination ,] [leg_offset $lane]]
    }
    foreach inst $buffers master $routed {
      replace_cell [get_cells [$inst getName]] [get_lib_cells $master]
    }
  }
  close $out
  exit
}

# the parent: the routed database's legs, timed at each corner in a session of its own
proc leg_figures {} {
  global build_dir platform_dir extraction_rules leg_corners
  set ::env(LEG_DB) $build_dir/test_leg_trim.odb
  set ::env(LEG_SPEF) $build_dir/test_leg_trim.spef
  write_db $::env(LEG_DB)
  extract_parasitics -ext_model_file $platform_dir/$extraction_rules
  write_spef $::env(LEG_SPEF)
  set figures {}
  foreach corner $leg_corners {
    set log $build_dir/logs/test_leg_trim_$corner.log
    set ::env(LEG_CORNER) $corner
    set ::env(LEG_OUT) $build_dir/reports/test_leg_trim_$corner.txt
    if {[catch {exec [info nameofexecutable] -exit flow/top/test_leg_trim.tcl > $log 2>@1} message]} {
      error "test leg trim: the $corner session failed, see $log: [lindex [split $message \n] 0]"
    }
    set channel [open $::env(LEG_OUT)]
    foreach line [split [string trim [read $channel]] \n] {
      if {[llength $line] != 4 || [lindex $line 0] ni {routed trial} || ![string is double -strict [lindex $line 3]]} {
        error "test leg trim: unparsed line in $::env(LEG_OUT): $line"
      }
      lassign $line kind lane masters offset
      dict set figures $kind $lane $masters $corner $offset
    }
    close $channel
  }
  unset ::env(LEG_CORNER) ::env(LEG_OUT) ::env(LEG_DB) ::env(LEG_SPEF)
  foreach lane {0 1 2 3} {
    if {![dict exists $figures routed $lane]} {
      error "test leg trim: no figure for lane $lane's leg"
    }
  }
  return $figures
}

# the largest offset over the corners, and the figures at each
proc worst_offset {corners} {
  global leg_corners
  set worst 0.0
  foreach corner $leg_corners {
    if {![dict exists $corners $corner]} {
      error "test leg trim: no $corner figure"
    }
    set offset [dict get $corners $corner]
    if {abs($offset) > abs($worst)} {
      set worst $offset
    }
  }
  return $worst
}

proc corner_text {corners} {
  global leg_corners
  return [join [lmap corner $leg_corners {format %.1f [dict get $corners $corner]}] " / "]
}

set block [ord::get_db_block]
set before [leg_figures]
set kept {}
foreach lane {0 1 2 3} {
  dict for {masters corners} [dict get $before routed $lane] {
    set routed_masters $masters
    set routed_corners $corners
    set routed_worst [worst_offset $corners]
  }
  dict set kept $lane $routed_masters
  if {abs($routed_worst) <= $test_leg_route_limit || ![dict exists $before trial $lane]} {
    continue
  }
  set best_worst $routed_worst
  dict for {masters corners} [dict get $before trial $lane] {
    set worst [worst_offset $corners]
    if {abs($worst) < abs($best_worst)} {
      set best_worst $worst
      dict set kept $lane $masters
    }
  }
  puts [format "test leg trim: lane %d routed %s at %s ps, %s gives %s ps" $lane $routed_masters \
    [corner_text $routed_corners] [dict get $kept $lane] \
    [corner_text [dict get $before trial $lane [dict get $kept $lane]]]]
  foreach inst [leg_buffers $block $lane] master [split [dict get $kept $lane] ,] {
    if {[[$inst getMaster] getName] ne $master} {
      set cell [[ord::get_db] findMaster $master]
      if {$cell eq "NULL" || ![$inst swapMaster $cell]} {
        error "test leg trim: [$inst getName] does not take $master"
      }
    }
  }
}

set after [leg_figures]
set report [open $report_dir/route_test_legs.rpt w]
puts $report "clk_test legs on extracted wires: offset of clk_core over clk_adc, SS / TT / FF (ps), limit $test_leg_route_limit"
puts $report [format "%-5s %-48s %-22s %-48s %-22s" lane routed offset kept offset]
foreach lane {0 1 2 3} {
  dict for {masters corners} [dict get $before routed $lane] {
    set line [format "%-5d %-48s %-22s" $lane $masters [corner_text $corners]]
  }
  dict for {masters corners} [dict get $after routed $lane] {
    if {$masters ne [dict get $kept $lane]} {
      error "test leg trim: lane $lane's leg reads $masters, expected [dict get $kept $lane]"
    }
    append line [format " %-48s %-22s" $masters [corner_text $corners]]
  }
  puts $report $line
  puts "test leg trim: $line"
}
close $report
file delete -force $build_dir/test_leg_trim.odb $build_dir/test_leg_trim.spef
