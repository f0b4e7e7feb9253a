# Threshold voltages by slack, on the routed database
#
# Each logic cell in LVT or SLVT may take the same cell in RVT, which has the
# same outline and pins and draws 6 to 15% less internal power, so no wire
# moves. The choice is made on extracted wires in a session of its own at SS,
# where setup binds, with the functional constraints. Cells go to RVT in
# batches from the most slack down, and a batch that leaves the level's worst
# setup slack under vt_recovery_margin is taken back in smaller parts, and a
# level whose routed slack is under the margin already changes nothing. Registers,
# clock gates, cells on a clock net and every cell in the fan-in or fan-out of
# a port or a hardened block's pin keep their threshold voltage, because the
# boundary paths are shared with the other level. Sessions at FF check hold in
# both modes before and after. reports/vt_recovery.rpt gives the counts.

proc vt_rvt_master {master} {
  if {[regexp {^(.*_ASAP7_75t_)(L|SL)$} $master -> stem]} {
    return ${stem}R
  }
  return ""
}

proc vt_worst_setup {} {
  set paths [find_timing_paths -path_delay max -group_path_count 1 -sort_by_slack]
  if {[llength $paths] == 0} {
    error "vt recovery: no timed setup path"
  }
  return [get_property [lindex $paths 0] slack]
}

proc vt_worst_hold {} {
  set paths [find_timing_paths -path_delay min -group_path_count 1 -sort_by_slack]
  if {[llength $paths] == 0} {
    error "vt recovery: no timed hold path"
  }
  return [get_property [lindex $paths 0] slack]
}

# the worst setup slack through a cell's outputs, or "" if none is timed
proc vt_cell_slack {inst} {
  set worst ""
  foreach iterm [$inst getITerms] {
    if {![$iterm isOutputSignal]} {
      continue
    }
    set pin [get_pins -quiet [$inst getName]/[[$iterm getMTerm] getName]]
    if {$pin eq ""} {
      continue
    }
    set slack [get_property $pin slack_max]
    if {$slack eq "" || ![string is double -strict $slack] || abs($slack) > 1e6} {
      continue
    }
    if {$worst eq "" || $slack < $worst} {
      set worst $slack
    }
  }
  return $worst
}

# every cell that a net list reaches through logic, forward or backward
proc vt_cone {nets direction} {
  set cells {}
  set seen {}
  while {[llength $nets] > 0} {
    set net [lindex $nets end]
    set nets [lrange $nets 0 end-1]
    if {[dict exists $seen [$net getName]]} {
      continue
    }
    dict set seen [$net getName] 1
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      set master [$inst getMaster]
      if {[$master getType] eq "BLOCK"} {
        continue
      }
      if {($direction eq "forward" && ![$iterm isInputSignal]) || ($direction eq "backward" && [$iterm isInputSignal])} {
        continue
      }
      dict set cells [$inst getName] 1
      if {[$master isSequential]} {
        continue
      }
      foreach other [$inst getITerms] {
        set next [$other getNet]
        if {$next eq "NULL" || [$next getSigType] ne "SIGNAL"} {
          continue
        }
        if {($direction eq "forward" && ![$other isInputSignal]) || ($direction eq "backward" && [$other isInputSignal])} {
          lappend nets $next
        }
      }
    }
  }
  return $cells
}

proc vt_swap {names masters} {
  foreach name $names master $masters {
    replace_cell [get_cells $name] [get_lib_cells $master]
  }
}

proc vt_session_libraries {corner} {
  global platform_dir
  set libs [corner_libraries $corner]
  if {[info exists ::env(VT_EXTRA_LIBS)]} {
    foreach lib $::env(VT_EXTRA_LIBS) {
      lappend libs [string map [list @CORNER@ $corner] $lib]
    }
  }
  foreach lib $libs {
    read_liberty $lib
  }
}

# the SS session: choose the cells
if {[info exists ::env(VT_STEP)] && $::env(VT_STEP) eq "choose"} {
  source $::env(VT_SETTINGS)
  source $::env(VT_SCENES)
  set platform_dir $::env(PLATFORM_DIR)
  set_thread_count $back_end_threads
  vt_session_libraries SS
  read_db $::env(VT_DB)
  set ::clock_tree_built 1
  read_sdc $::env(VT_SDC)
  set_propagated_clock [all_clocks]
  read_spef $::env(VT_SPEF)
  set margin $::env(VT_MARGIN)

  set block [ord::get_db_block]
  set start [vt_worst_setup]

  # cells on boundary paths, by the nets from input ports and a block's outputs
  # forward, and from output ports and a block's inputs backward, through logic
  set forward {}
  set backward {}
  foreach bterm [$block getBTerms] {
    set net [$bterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} {
      continue
    }
    if {[$bterm getIoType] eq "INPUT"} {
      lappend forward $net
    } else {
      lappend backward $net
    }
  }
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getType] ne "BLOCK"} {
      continue
    }
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} {
        continue
      }
      if {[$iterm isInputSignal]} {
        lappend backward $net
      } else {
        lappend forward $net
      }
    }
  }
  set boundary [vt_cone $forward forward]
  foreach name [dict keys [vt_cone $backward backward]] {
    dict set boundary $name 1
  }

  set candidates {}
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set name [$master getName]
    if {[$master isSequential] || [string match ICG* $name] || [$master getType] ne "CORE"} {
      continue
    }
    set target [vt_rvt_master $name]
    if {$target eq "" || [get_lib_cells -quiet $target] eq ""} {
      continue
    }
    if {[dict exists $boundary [$inst getName]]} {
      continue
    }
    set on_clock 0
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && [$net getSigType] eq "CLOCK"} {
        set on_clock 1
      }
    }
    if {$on_clock} {
      continue
    }
    set slack [vt_cell_slack $inst]
    if {$slack eq "" || $slack <= $margin} {
      continue
    }
    lappend candidates [list [$inst getName] $name $target $slack]
  }
  set candidates [lsort -real -decreasing -index 3 $candidates]
  puts "vt recovery: [dict size $boundary] boundary cells kept, [llength $candidates] candidates, worst setup [format %.1f $start] ps, margin $margin ps"
  if {$start < $margin} {
    set candidates {}
    puts "vt recovery: the routed slack is under the margin, so no cell changes"
  }

  # batches by slack, each split on a miss
  set chosen {}
  set thresholds {400 250 160 110 80 60 45 35 28}
  foreach threshold $thresholds {
    if {$threshold <= $margin} {
      continue
    }
    set batch {}
    set rest {}
    foreach entry $candidates {
      set name [lindex $entry 0]
      set slack [vt_cell_slack [$block findInst $name]]
      if {$slack ne "" && $slack >= $threshold} {
        lappend batch $entry
      } else {
        lappend rest $entry
      }
    }
    set candidates $rest
    set parts [list $batch]
    while {[llength $parts] > 0} {
      set part [lindex $parts 0]
      set parts [lrange $parts 1 end]
      if {[llength $part] == 0} {
        continue
      }
      vt_swap [lmap entry $part {lindex $entry 0}] [lmap entry $part {lindex $entry 2}]
      if {[vt_worst_setup] >= $margin} {
        foreach entry $part {
          lappend chosen $entry
        }
        continue
      }
      vt_swap [lmap entry $part {lindex $entry 0}] [lmap entry $part {lindex $entry 1}]
      if {[llength $part] > 16} {
        set half [expr {[llength $part] / 2}]
        lappend parts [lrange $part 0 [expr {$half - 1}]] [lrange $part $half end]
      }
    }
    puts [format "vt recovery: threshold %d ps, %d cells chosen, worst setup %.1f ps" $threshold [llength $chosen] [vt_worst_setup]]
  }

  set out [open $::env(VT_OUT) w]
  puts $out [list start $start]
  puts $out [list end [vt_worst_setup]]
  foreach entry $chosen {
    puts $out [list swap [lindex $entry 0] [lindex $entry 1] [lindex $entry 2]]
  }
  close $out
  exit
}

# the FF sessions: hold with the chosen cells, one constraint file a session
if {[info exists ::env(VT_STEP)] && $::env(VT_STEP) eq "check"} {
  source $::env(VT_SETTINGS)
  source $::env(VT_SCENES)
  set platform_dir $::env(PLATFORM_DIR)
  set_thread_count $back_end_threads
  vt_session_libraries FF
  read_db $::env(VT_DB)
  set ::clock_tree_built 1
  read_sdc $::env(VT_SDC)
  set_propagated_clock [all_clocks]
  read_spef $::env(VT_SPEF)
  set out [open $::env(VT_OUT) w]
  puts $out [list hold [vt_worst_hold]]
  close $out
  exit
}

proc vt_session {step sdc out log} {
  set ::env(VT_STEP) $step
  set ::env(VT_SDC) $sdc
  set ::env(VT_OUT) $out
  if {[catch {exec [info nameofexecutable] -exit flow/lowpower/vt_recovery.tcl > $log 2>@1} message]} {
    error "vt recovery: the $step session failed, see $log: [lindex [split $message \n] 0]"
  }
  set channel [open $out]
  set lines [split [string trim [read $channel]] \n]
  close $channel
  return $lines
}

# the parent: extract, choose at SS, apply, and check hold at FF in both modes
proc vt_recovery {} {
  global build_dir platform_dir extraction_rules vt_recovery_margin vt_settings vt_scenes vt_sdcs vt_extra_libs hold_margin
  set hold_floor $hold_margin
  set report_dir $build_dir/reports
  set ::env(VT_DB) $build_dir/vt_recovery.odb
  set ::env(VT_SPEF) $build_dir/vt_recovery.spef
  set ::env(VT_SETTINGS) $vt_settings
  set ::env(VT_SCENES) $vt_scenes
  set ::env(VT_MARGIN) $vt_recovery_margin
  set ::env(VT_EXTRA_LIBS) $vt_extra_libs
  write_db $::env(VT_DB)
  extract_parasitics -ext_model_file $platform_dir/$extraction_rules
  write_spef $::env(VT_SPEF)

  set block [ord::get_db_block]
  set before {}
  foreach sdc $vt_sdcs {
    set lines [vt_session check $sdc $build_dir/vt_recovery_hold_before.txt $build_dir/logs/vt_recovery_hold_before.log]
    lassign [lindex $lines 0] kind slack
    if {$kind ne "hold" || ![string is double -strict $slack]} {
      error "vt recovery: unparsed hold line: [lindex $lines 0]"
    }
    lappend before $slack
  }

  set lines [vt_session choose [lindex $vt_sdcs 0] $build_dir/vt_recovery_choice.txt $build_dir/logs/vt_recovery_choose.log]
  set swaps 0
  set start ""
  set end ""
  foreach line $lines {
    switch -- [lindex $line 0] {
      start { set start [lindex $line 1] }
      end { set end [lindex $line 1] }
      swap {
        lassign $line kind name from to
        set inst [$block findInst $name]
        set master [[ord::get_db] findMaster $to]
        if {$inst eq "NULL" || $master eq "NULL" || [[$inst getMaster] getName] ne $from} {
          error "vt recovery: cannot swap $name from $from to $to"
        }
        $inst swapMaster $master
        incr swaps
      }
      default { error "vt recovery: unparsed line: $line" }
    }
  }
  if {$start eq "" || $end eq ""} {
    error "vt recovery: the SS session gave no slack"
  }

  write_db $::env(VT_DB)
  set after {}
  foreach sdc $vt_sdcs {
    set lines [vt_session check $sdc $build_dir/vt_recovery_hold_after.txt $build_dir/logs/vt_recovery_hold_after.log]
    lassign [lindex $lines 0] kind slack
    if {$kind ne "hold" || ![string is double -strict $slack]} {
      error "vt recovery: unparsed hold line: [lindex $lines 0]"
    }
    lappend after $slack
  }
  foreach name {VT_STEP VT_SDC VT_OUT VT_DB VT_SPEF VT_SETTINGS VT_SCENES VT_MARGIN VT_EXTRA_LIBS} {
    unset -nocomplain ::env($name)
  }

  set out [open $report_dir/vt_recovery.rpt w]
  puts $out [format "cells to RVT        %d" $swaps]
  puts $out [format "setup at SS, func   %.1f ps before, %.1f ps after (margin %s ps)" $start $end $vt_recovery_margin]
  foreach sdc $vt_sdcs b $before a $after {
    puts $out [format "hold at FF, %-24s %.1f ps before, %.1f ps after" [file tail $sdc] $b $a]
    if {$a < $b - 0.5 && $a < $hold_floor} {
      close $out
      error "vt recovery: hold at FF under [file tail $sdc] fell from $b to $a ps, under the hold margin of $hold_floor ps"
    }
  }
  close $out
  puts "vt recovery: $swaps cells to RVT, setup at SS [format %.1f $start] -> [format %.1f $end] ps"
}
