# Top clock trees, with the top gates at the root and the SRAM clocks hung on afterwards
set previous_stage 10_detail_place
source flow/top/load.tcl
source flow/top/scenes.tcl
set_thread_count $back_end_threads
read_scenes

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set report_dir $build_dir/reports
file mkdir $report_dir

# top gates
#
# Each gate drives a whole branch from the root, so all seven get the
# strongest plain ICG in place of the synthesized x2.
set gate_master [[ord::get_db] findMaster $top_gate_cell]
set gates {}
foreach name $gate_names {
  set gate [$block findInst u_clocking/$name/u_icg]
  if {$gate eq "NULL"} {
    error "cts: no gate u_clocking/$name/u_icg"
  }
  $gate swapMaster $gate_master
  $gate setPlacementStatus PLACED
  lappend gates $gate
}
detailed_placement
foreach gate $gates {
  $gate setPlacementStatus FIRM
}

# SRAM clock pins off the tree
set srams {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne $sram_master} {
    continue
  }
  set net [[$inst findITerm [lindex $sram_clock_pins 0]] getNet]
  foreach pin_name $sram_clock_pins {
    set iterm [$inst findITerm $pin_name]
    if {[$iterm getNet] ne $net} {
      error "cts: [$inst getName] has its clock pins on different nets"
    }
    $iterm disconnect
  }
  lappend srams [list $inst $net]
  puts "sram clock: [$inst getName] taken off [$net getName]"
}

# trees of every clock
estimate_parasitics -placement
clock_tree_synthesis -buf_list $clock_buffers -root_buf $clock_root_buffer -max_skew $clock_max_skew

# SRAM clocks back on
#
# An SRAM clock pin loads its net like a hundred flops, so each SRAM gets a
# buffer of its own beside its pins. Its input goes on the latest net of
# the gate's branch that still brings the SRAM the offset ahead of the
# mean of the branch's registers at FF. The nets near the SRAM come too
# late for that, so we try the branch's nets from the latest down and time
# each one with its wire.
proc branch_nets {root_net} {
  set found [list $root_net]
  set pending [list $root_net]
  while {[llength $pending] > 0} {
    set pending [lassign $pending net]
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      if {![string match clkbuf_* [$inst getName]] || [string match clkbuf_sram_* [$inst getName]]} {
        continue
      }
      set output [$inst findITerm Y]
      if {$output ne "NULL" && [$output getNet] ne "NULL"} {
        lappend found [$output getNet]
        lappend pending [$output getNet]
      }
    }
  }
  return $found
}

proc net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return ""
}

proc net_arrival {net clock scene} {
  set driver [net_driver $net]
  if {$driver eq ""} {
    return ""
  }
  set times [clock_arrival_at [[$driver getInst] getName]/[[$driver getMTerm] getName] $clock $scene]
  if {$times eq ""} {
    return ""
  }
  return [expr {([lindex $times 0] + [lindex $times 1]) / 2.0}]
}

proc branch_register_mean {nets clock scene} {
  set times {}
  foreach net $nets {
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {![$iterm isInputSignal] || ![[$inst getMaster] isSequential] || [string match ICG* [[$inst getMaster] getName]]} {
        continue
      }
      set arrival [clock_arrival_at [$inst getName]/[[$iterm getMTerm] getName] $clock $scene]
      if {$arrival ne ""} {
        lappend times [expr {([lindex $arrival 0] + [lindex $arrival 1]) / 2.0}]
      }
    }
  }
  if {[llength $times] == 0} {
    return ""
  }
  return [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
}

proc sram_arrival {inst} {
  global sram_clock_pins
  set times [clock_arrival_at [$inst getName]/[lindex $sram_clock_pins 0] clk_core func_fast]
  if {$times eq ""} {
    return ""
  }
  return [expr {([lindex $times 0] + [lindex $times 1]) / 2.0}]
}

set buffer_master [[ord::get_db] findMaster $sram_clock_buffer]
set hung {}
set index 0
foreach item $srams {
  lassign $item inst root_net
  set buffer [odb::dbInst_create $block $buffer_master clkbuf_sram_$index]
  set net [odb::dbNet_create $block clknet_sram_$index]
  $net setSigType CLOCK
  [$buffer findITerm A] connect $root_net
  [$buffer findITerm Y] connect $net
  foreach pin_name $sram_clock_pins {
    [$inst findITerm $pin_name] connect $net
  }
  set pin_box [[$inst findITerm [lindex $sram_clock_pins 0]] getBBox]
  set inst_box [$inst getBBox]
  if {[$pin_box xMin] < ([$inst_box xMin] + [$inst_box xMax]) / 2} {
    set x [expr {[$inst_box xMin] - 3 * $dbu}]
  } else {
    set x [expr {[$inst_box xMax] + $dbu}]
  }
  $buffer setLocation $x [$pin_box yMin]
  $buffer setPlacementStatus PLACED
  lappend hung [list $inst $buffer $root_net]
  incr index
}
global_connect
detailed_placement
estimate_parasitics -placement

set sram_report [open $report_dir/cts_sram_clocks.rpt w]
puts $sram_report [format "%-40s %-30s %8s %8s %8s %8s" sram net "net ps" "sram ps" "mean ps" "offset"]
foreach item $hung {
  lassign $item inst buffer root_net
  set nets [branch_nets $root_net]
  set mean [branch_register_mean $nets clk_core func_fast]
  set candidates {}
  foreach net $nets {
    set time [net_arrival $net clk_core func_fast]
    if {$time ne "" && $time <= $mean - $sram_clock_offset - $sram_buffer_least_delay} {
      lappend candidates [list $net $time]
    }
  }
  set candidates [lsort -real -decreasing -index 1 $candidates]
  if {[llength $candidates] == 0} {
    set candidates [list [list $root_net [net_arrival $root_net clk_core func_fast]]]
  }

  set input [$buffer findITerm A]
  set chosen ""
  foreach candidate $candidates {
    $input disconnect
    $input connect [lindex $candidate 0]
    estimate_parasitics -placement
    set sram_time [sram_arrival $inst]
    if {$sram_time eq ""} {
      continue
    }
    if {$chosen eq "" || $sram_time < [lindex $chosen 2]} {
      set chosen [list {*}$candidate $sram_time]
    }
    if {$sram_time <= $mean - $sram_clock_offset} {
      set chosen [list {*}$candidate $sram_time]
      break
    }
  }
  if {$chosen eq ""} {
    error "cts: no clock arrives at [$inst getName] from any net of [$root_net getName]"
  }
  lassign $chosen net time sram_time
  $input disconnect
  $input connect $net
  estimate_parasitics -placement
  set sram_time [sram_arrival $inst]
  set line [format "%-40s %-30s %8.1f %8.1f %8.1f %8.1f" [$inst getName] [$net getName] $time $sram_time \
    $mean [expr {$mean - $sram_time}]]
  puts $sram_report $line
  puts "sram clock $line"
}
close $sram_report

# clk_test legs of the ADC muxes
#
# Each lane's ADC mux takes clk_test through a chain of tree buffers beside
# it. We grow all four chains together one buffer at a time and keep, for
# each lane, the length that brings its two clock pins closest at SS and FF,
# and then the last buffer's size that does best. Every trial is legalized
# before it is timed, because the south channel is full and the legalizer
# can move a chain far enough to undo it.
proc pin_midpoint {pin scene} {
  set times [clock_arrival_at $pin clk_test $scene]
  if {$times eq ""} {
    error "cts: clk_test does not reach $pin in $scene"
  }
  return [expr {([lindex $times 0] + [lindex $times 1]) / 2.0}]
}

proc test_leg_offsets {} {
  set offsets {}
  foreach lane {0 1 2 3} {
    set worst 0.0
    foreach scene {shift_fast shift_slow} {
      set offset [expr {[pin_midpoint u_lane$lane/clk_core $scene] - [pin_midpoint u_lane$lane/clk_adc $scene]}]
      if {abs($offset) > abs($worst)} {
        set worst $offset
      }
    }
    lappend offsets $worst
  }
  return $offsets
}

proc set_test_leg {lane masters} {
  global block test_leg_nets test_leg_buffers
  set mux [$block findInst u_clocking/g_adc\\\[$lane\\\].u_adc_mux/u_mux]
  set input [$mux findITerm B1]
  foreach buffer [dict get $test_leg_buffers $lane] {
    odb::dbInst_destroy $buffer
  }
  foreach net [dict get $test_leg_nets $lane] {
    odb::dbNet_destroy $net
  }
  $input disconnect
  set source [dict get $::test_leg_sources $lane]
  set buffers {}
  set nets {}
  set location [$mux getLocation]
  set index 0
  foreach master $masters {
    set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $master] clkbuf_test_adc${lane}_$index]
    set net [odb::dbNet_create $block clknet_test_adc${lane}_$index]
    $net setSigType CLOCK
    [$buffer findITerm A] connect $source
    [$buffer findITerm Y] connect $net
    $buffer setLocation [lindex $location 0] [lindex $location 1]
    $buffer setPlacementStatus PLACED
    lappend buffers $buffer
    lappend nets $net
    set source $net
    incr index
  }
  $input connect $source
  dict set test_leg_buffers $lane $buffers
  dict set test_leg_nets $lane $nets
}

set test_leg_sources {}
set test_leg_buffers {}
set test_leg_nets {}
foreach lane {0 1 2 3} {
  set mux [$block findInst u_clocking/g_adc\\\[$lane\\\].u_adc_mux/u_mux]
  if {$mux eq "NULL"} {
    error "cts: no ADC mux for lane $lane"
  }
  dict set test_leg_sources $lane [[$mux findITerm B1] getNet]
  dict set test_leg_buffers $lane {}
  dict set test_leg_nets $lane {}
}

set leg_report [open $report_dir/cts_test_legs.rpt w]
puts $leg_report [format "%-8s %-40s %10s" lane buffers "offset ps"]
estimate_parasitics -placement
set best {}
foreach lane {0 1 2 3} offset [test_leg_offsets] {
  dict set best $lane [list $offset {}]
}
set chain {}
for {set length 1} {$length <= $test_leg_max_buffers} {incr length} {
  lappend chain $test_leg_buffer
  foreach lane {0 1 2 3} {
    set_test_leg $lane $chain
  }
  detailed_placement
  estimate_parasitics -placement
  foreach lane {0 1 2 3} offset [test_leg_offsets] {
    puts [format "test leg lane %d, %d buffers: %.1f ps" $lane $length $offset]
    if {abs($offset) < abs([lindex [dict get $best $lane] 0])} {
      dict set best $lane [list $offset $chain]
    }
  }
}

# last buffer's size, from the tree's buffers unless a release gives a list
set leg_sizes [expr {[llength $test_leg_sizes] > 0 ? $test_leg_sizes : $clock_buffers}]
foreach lane {0 1 2 3} {
  set_test_leg $lane [lindex [dict get $best $lane] 1]
}
foreach master $leg_sizes {
  set trial {}
  foreach lane {0 1 2 3} {
    set chain [lindex [dict get $best $lane] 1]
    if {[llength $chain] > 0} {
      set chain [lreplace $chain end end $master]
      set_test_leg $lane $chain
    }
    dict set trial $lane $chain
  }
  detailed_placement
  estimate_parasitics -placement
  foreach lane {0 1 2 3} offset [test_leg_offsets] {
    if {abs($offset) < abs([lindex [dict get $best $lane] 0])} {
      dict set best $lane [list $offset [dict get $trial $lane]]
    }
  }
}
foreach lane {0 1 2 3} {
  lassign [dict get $best $lane] offset chain
  set_test_leg $lane $chain
}
detailed_placement
estimate_parasitics -placement

# The last legalization can move a leg's buffers away from where its trial
# stood. Where test_leg_limit is set, a leg that ends beyond it is chosen again
# alone, each chain judged after its own legalization.
if {$test_leg_limit ne ""} {
  foreach lane {0 1 2 3} {
    set offset [lindex [test_leg_offsets] $lane]
    if {abs($offset) <= $test_leg_limit} {
      continue
    }
    set kept [list $offset [lindex [dict get $best $lane] 1]]
    puts [format "test leg lane %d: %.1f ps after legalization, chosen again" $lane $offset]
    for {set length 1} {$length <= $test_leg_max_buffers && abs([lindex $kept 0]) > $test_leg_limit} {incr length} {
      foreach master $leg_sizes {
        set chain [concat [lrepeat [expr {$length - 1}] $test_leg_buffer] $master]
        set_test_leg $lane $chain
        detailed_placement
        estimate_parasitics -placement
        set offset [lindex [test_leg_offsets] $lane]
        if {abs($offset) < abs([lindex $kept 0])} {
          set kept [list $offset $chain]
        }
      }
    }
    dict set best $lane $kept
    set_test_leg $lane [lindex $kept 1]
    detailed_placement
    estimate_parasitics -placement
  }
}
foreach lane {0 1 2 3} offset [test_leg_offsets] {
  set chain [lindex [dict get $best $lane] 1]
  set line [format "%-8d %-40s %10.1f" $lane [join [lmap master $chain {string map {_ASAP7_75t_L ""} $master}] ,] $offset]
  puts $leg_report $line
  puts "test leg $line"
}
close $leg_report

# gate depth
#
# The number of tree buffers between each gate and the root mux, which
# should stay small for the gates to sit high in the tree.
set depth_report [open $report_dir/cts_gate_depth.rpt w]
foreach gate $gates {
  set depth 0
  set net [[$gate findITerm CLK] getNet]
  while {1} {
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq "" || ![string match clkbuf_* [$driver getName]]} {
      break
    }
    incr depth
    set net [[$driver findITerm A] getNet]
  }
  set line [format "%-40s %d buffers below %s" [$gate getName] $depth [expr {$driver eq "" ? "a port" : [$driver getName]}]]
  puts $depth_report $line
  puts "gate $line"
}
close $depth_report

check_placement -verbose
report_clock_trees $report_dir cts
report_scene_timing $report_dir cts
report_design_area

write_stage 11_cts
