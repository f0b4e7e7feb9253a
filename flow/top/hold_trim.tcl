# Hold buffers that the routed top no longer needs, on paths short of setup
#
# Hold repair runs on estimated wires. On the routed top some paths keep far more
# hold slack than the margin at every corner while their setup is short, such as a
# configuration input behind four hold buffers whose flat setup reads 66 ps worse
# than the top's own. Where a hold buffer's delay fits in the hold slack at every
# corner with the hold margin to spare, and setup through it is under
# hold_trim_setup at SS, the buffer is removed and its net routed again. In each
# round one buffer at most goes from each chain and from each endpoint's worst
# hold paths, so that the slacks measured before the edit hold, and the next
# round times the result again.
set corner_names {SS slow TT typical FF fast}

# hold buffers, their delay and slacks at one corner
#
# The parent session starts this one with TRIM_CORNER set. Only that corner's
# libraries are loaded, as at sign-off.
if {[info exists ::env(TRIM_CORNER)]} {
  set corner $::env(TRIM_CORNER)
  set name [dict get $corner_names $corner]
  source flow/top/settings.tcl
  source flow/top/scenes.tcl
  set platform_dir $::env(PLATFORM_DIR)
  set build_dir $::env(TOP_BUILD)
  set lane_views $::env(TOP_LANE_VIEWS)
  set_thread_count $back_end_threads

  set libs [corner_libraries $corner]
  lappend libs $lane_views/${lane_master}_$corner.lib $platform_dir/$sram_lib
  foreach lib $libs {
    read_liberty $lib
  }
  read_db $build_dir/hold_trim.odb

  set ::clock_tree_built 1
  read_sdc -mode func $::env(TOP_SDC_FUNC)
  read_sdc -mode shift $::env(TOP_SDC_SHIFT)
  set scenes [list func_$name shift_$name]
  define_scene func_$name -mode func -liberty $libs
  define_scene shift_$name -mode shift -liberty $libs
  foreach mode {func shift} {
    set_mode $mode
    set_propagated_clock [all_clocks]
  }
  set_mode func
  source $platform_dir/setRC.tcl
  set_layer_rc -layer M8 -resistance $m8_resistance
  set_layer_rc -layer M9 -resistance $m9_resistance
  set_wire_rc -clock -layer $clock_wire_layer
  foreach scene $scenes {
    read_spef -corner $scene $build_dir/hold_trim.spef
  }

  proc worst_through {pin delay scenes} {
    set worst ""
    set arc ""
    set endpoint ""
    foreach scene $scenes {
      # One path comes back for each path group, and the worst of them counts.
      foreach end [find_timing_paths -path_delay $delay -through $pin -scenes $scene -group_path_count 1 \
          -endpoint_path_count 1] {
        set slack [get_property $end slack]
        if {$worst ne "" && $slack >= $worst} {
          continue
        }
        set worst $slack
        set arc ""
        set endpoint [get_full_name [get_property $end endpoint]]
        set before ""
        foreach point [get_property $end points] {
          if {[get_full_name [get_property $point pin]] eq [get_full_name $pin]} {
            set arc [expr {[get_property $point arrival] - $before}]
            break
          }
          set before [get_property $point arrival]
        }
      }
    }
    return [list $worst $arc $endpoint]
  }

  set out [open $::env(TRIM_OUT) w]
  foreach inst [[ord::get_db_block] getInsts] {
    set inst_name [$inst getName]
    if {![regexp {(^|/)hold\d+$} $inst_name]} {
      continue
    }
    set pin [get_pins -of_objects [sta::db_inst_to_sta $inst] -filter "direction == output"]
    lassign [worst_through $pin min $scenes] hold delay endpoint
    set setup ""
    if {$corner eq "SS"} {
      set setup [lindex [worst_through $pin max $scenes] 0]
    }
    puts $out [list $inst_name $hold $delay $setup $endpoint]
  }
  close $out
  exit
}

set block [ord::get_db_block]

# the chain of hold buffers that a buffer belongs to, named by its first driver
proc chain_head {inst} {
  while {1} {
    set net [[$inst findITerm A] getNet]
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq "" || ![regexp {(^|/)hold\d+$} [$driver getName]]} {
      return [$net getName]
    }
    set inst $driver
  }
}

# one session a corner on the database as it stands
proc trim_figures {} {
  global build_dir platform_dir extraction_rules corner_names
  write_db $build_dir/hold_trim.odb
  extract_parasitics -ext_model_file $platform_dir/$extraction_rules
  write_spef $build_dir/hold_trim.spef
  set figures {}
  foreach {corner name} $corner_names {
    set log $build_dir/logs/hold_trim_$corner.log
    set ::env(TRIM_CORNER) $corner
    set ::env(TRIM_OUT) $build_dir/reports/hold_trim_$corner.txt
    if {[catch {exec [info nameofexecutable] -exit flow/top/hold_trim.tcl > $log 2>@1} message]} {
      error "hold trim: the $corner session failed, see $log: [lindex [split $message \n] 0]"
    }
    set channel [open $::env(TRIM_OUT)]
    foreach line [split [string trim [read $channel]] \n] {
      lassign $line inst_name hold delay setup endpoint
      dict set figures $inst_name $corner [list $hold $delay $setup $endpoint]
    }
    close $channel
  }
  unset ::env(TRIM_CORNER) ::env(TRIM_OUT)
  return $figures
}

set trimmed 0
for {set round 1} {$round <= $hold_trim_rounds} {incr round} {
  set figures [trim_figures]

  # candidates whose delay fits at every corner, the longest at SS first
  set candidates {}
  dict for {inst_name corners} $figures {
    if {[dict size $corners] != 3} {
      continue
    }
    lassign [dict get $corners SS] hold delay setup
    if {$setup eq "" || $setup >= $hold_trim_setup} {
      continue
    }
    set fits 1
    set ends {}
    dict for {corner values} $corners {
      lassign $values hold delay setup endpoint
      if {$hold eq "" || $delay eq "" || $hold - $delay < $hold_margin} {
        set fits 0
      }
      lappend ends $endpoint
    }
    if {$fits} {
      lappend candidates [list $inst_name [lindex [dict get $corners SS] 1] [lsort -unique $ends]]
    }
  }

  set chosen {}
  set used {}
  foreach candidate [lsort -real -decreasing -index 1 $candidates] {
    lassign $candidate inst_name gain ends
    set keys [list chain:[chain_head [$block findInst $inst_name]]]
    foreach end $ends {
      lappend keys end:$end
    }
    set clash 0
    foreach key $keys {
      if {[dict exists $used $key]} {
        set clash 1
      }
    }
    if {$clash} {
      continue
    }
    foreach key $keys {
      dict set used $key 1
    }
    lappend chosen $inst_name
  }
  puts "hold trim: round $round, [llength $chosen] of [llength $candidates] candidates"
  if {[llength $chosen] == 0} {
    break
  }

  # Each name must find its own cell: remove_buffers with a name that matches
  # nothing would strip every buffer, the clock trees too.
  set names {}
  set net_names {}
  foreach inst_name $chosen {
    set inst [$block findInst $inst_name]
    set pattern [string map {[ \\[ ] \\]} [get_full_name [sta::db_inst_to_sta $inst]]]
    if {[llength [get_cells $pattern]] != 1} {
      error "hold trim: $inst_name does not name one cell"
    }
    lappend names $pattern
    lappend net_names [[[$inst findITerm A] getNet] getName] [[[$inst findITerm Y] getNet] getName]
    puts "hold trim: $inst_name, [join [lmap {corner values} [dict get $figures $inst_name] {format {%s hold %.1f ps delay %.1f ps} $corner {*}[lrange $values 0 1]}] {, }]"
  }
  set cells_before [llength [$block getInsts]]
  global_route -start_incremental
  remove_buffers {*}$names
  if {[llength [$block getInsts]] != $cells_before - [llength $names]} {
    error "hold trim: [expr {$cells_before - [llength [$block getInsts]]}] cells went, expected [llength $names]"
  }
  foreach net_name $net_names {
    set net [$block findNet $net_name]
    if {$net ne "NULL" && [$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
  global_route -end_incremental
  detailed_route -output_drc $report_dir/hold_trim_drc.rpt -droute_end_iter $route_end_iteration -verbose 1
  set violations [llength [regexp -all -inline {violation type} [read [set drc [open $report_dir/hold_trim_drc.rpt]]]]]
  close $drc
  puts "route: $violations violations after hold trim round $round"
  incr trimmed [llength $names]
}
puts "hold trim: $trimmed hold buffers taken out"
file delete -force $build_dir/hold_trim.odb $build_dir/hold_trim.spef
