# Top scan chains, one gate branch each where the count allows, stitched by location
set previous_stage 7_global_place
source flow/top/load.tcl
source flow/scan/stitch_chains.tcl

set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]

# Clock root and gate branch of a register clock pin. At the top the walk
# passes the root muxes, whose select comes from the test_mode strap, so
# strap ports are no roots. The test clock is dropped beside a functional one.
proc top_clock_of {clock_iterm} {
  global test_clock strap_ports
  set roots {}
  set branch ""
  set pending [list [$clock_iterm getNet]]
  set seen {}
  while {[llength $pending] > 0} {
    set net [lindex $pending 0]
    set pending [lrange $pending 1 end]
    if {[dict exists $seen [$net getId]]} {
      continue
    }
    dict set seen [$net getId] 1
    lassign [scan_net_driver $net] kind driver
    if {$kind eq "bterm"} {
      if {[$driver getName] ni $strap_ports} {
        lappend roots [$driver getName]
      }
      continue
    }
    if {$kind eq "none"} {
      continue
    }
    set inst [$driver getInst]
    if {[string match ICG* [[$inst getMaster] getName]]} {
      if {$branch eq ""} {
        set branch [$inst getName]
      }
      lappend pending [[$inst findITerm CLK] getNet]
      continue
    }
    foreach input [scan_input_iterms $inst] {
      lappend pending [$input getNet]
    }
  }
  set roots [lsort -unique $roots]
  if {[llength $roots] > 1} {
    set roots [lsearch -all -inline -not -exact $roots $test_clock]
  }
  if {[llength $roots] != 1} {
    error "scan stitch: [[$clock_iterm getInst] getName] has clock roots {$roots}"
  }
  if {$branch eq ""} {
    set branch [lindex $roots 0]
  }
  return [list [lindex $roots 0] $branch]
}

# A crossing endpoint captures from another domain or an asynchronous port
# within a few levels of logic. The walk stops at the lanes: every lane pin
# is registered inside on clk_core, so a lane output is no crossing.
proc top_crossing_endpoint {flop domain_of} {
  global async_ports
  set domain [dict get $domain_of [$flop getName]]
  set pending [list [list [[$flop findITerm D] getNet] 0]]
  set seen {}
  while {[llength $pending] > 0} {
    lassign [lindex $pending 0] net level
    set pending [lrange $pending 1 end]
    if {$net eq "NULL" || [dict exists $seen [$net getId]]} {
      continue
    }
    dict set seen [$net getId] 1
    lassign [scan_net_driver $net] kind driver
    if {$kind eq "bterm"} {
      if {[$driver getName] in $async_ports} {
        return 1
      }
      continue
    }
    if {$kind eq "none"} {
      continue
    }
    set inst [$driver getInst]
    set name [$inst getName]
    if {[dict exists $domain_of $name]} {
      if {[dict get $domain_of $name] ne $domain} {
        return 1
      }
      continue
    }
    if {$level >= 6 || [[$inst getMaster] isBlock] || [[$inst getMaster] isSequential]} {
      continue
    }
    foreach input [scan_input_iterms $inst] {
      lappend pending [list [$input getNet] [expr {$level + 1}]]
    }
  }
  return 0
}

# flops, domains and branches
set domain_of {}
set branch_of {}
set groups {}
foreach inst [$block getInsts] {
  if {![string match SDF* [[$inst getMaster] getName]]} {
    continue
  }
  lassign [top_clock_of [$inst findITerm CLK]] root branch
  dict set domain_of [$inst getName] $root
  dict set branch_of [$inst getName] $branch
  dict lappend groups [list $root $branch] $inst
}
set flop_count [dict size $domain_of]
puts "scan stitch: $flop_count flops in [dict size $groups] gate branches"

set crossing {}
dict for {key members} $groups {
  foreach flop $members {
    if {[top_crossing_endpoint $flop $domain_of]} {
      dict set crossing [$flop getName] 1
    }
  }
}

# chains per branch
#
# Each branch gets the chains that its length needs, and the spare ones go
# to the longest. Only when the branches need more chains than there are
# are the two smallest branches of one domain joined, and the chain that
# crosses between them takes a lockup latch.
proc group_size {groups key} {
  return [llength [dict get $groups $key]]
}

proc chains_needed {groups max_flops} {
  set total 0
  dict for {key members} $groups {
    incr total [expr {([llength $members] + $max_flops - 1) / $max_flops}]
  }
  return $total
}

set band_height [expr {round($scan_band_height * $dbu)}]
set ordered_groups {}
dict for {key members} $groups {
  dict set ordered_groups $key [scan_serpentine $members $band_height]
}

while {[chains_needed $ordered_groups $scan_max_flops] > $scan_chains} {
  set best {}
  foreach first [dict keys $ordered_groups] {
    foreach second [dict keys $ordered_groups] {
      if {$first eq $second || [lindex $first 0] ne [lindex $second 0]} {
        continue
      }
      set size [expr {[group_size $ordered_groups $first] + [group_size $ordered_groups $second]}]
      if {$best eq "" || $size < [lindex $best 0]} {
        set best [list $size $first $second]
      }
    }
  }
  if {$best eq ""} {
    error "scan stitch: [chains_needed $ordered_groups $scan_max_flops] chains needed, $scan_chains available"
  }
  lassign $best size first second
  set joined [concat [dict get $ordered_groups $first] [dict get $ordered_groups $second]]
  set ordered_groups [dict remove $ordered_groups $first $second]
  dict set ordered_groups [list [lindex $first 0] "[lindex $first 1]+[lindex $second 1]"] $joined
}

set counts {}
dict for {key members} $ordered_groups {
  dict set counts $key [llength $members]
}
set split [scan_chain_split $counts $scan_chains $scan_max_flops]

set chains {}
dict for {key members} $ordered_groups {
  set pieces [dict get $split $key]
  set length [expr {([llength $members] + $pieces - 1) / $pieces}]
  for {set piece 0} {$piece < $pieces} {incr piece} {
    set part [lrange $members [expr {$piece * $length}] [expr {($piece + 1) * $length - 1}]]
    # keep a crossing endpoint off the end of the chain
    set last [expr {[llength $part] - 1}]
    for {set k $last} {$k >= 0} {incr k -1} {
      if {![dict exists $crossing [[lindex $part $k] getName]]} {
        break
      }
    }
    if {$k < 0} {
      error "scan stitch: a chain of $key holds only crossing endpoints"
    }
    if {$k != $last} {
      set tail [lindex $part $k]
      set part [lreplace $part $k $k]
      lappend part $tail
    }
    set x_sum 0.0
    foreach flop $part {
      set x_sum [expr {$x_sum + [lindex [$flop getLocation] 0]}]
    }
    lappend chains [list [expr {$x_sum / [llength $part]}] [lindex $key 0] $part]
  }
}

# The chains are numbered west to east, so that the first half meets the
# scan ports on the west edge and the second half those on the east. Chain
# n runs from scan_in and to scan_out at bit n of the top's own range.
set chains [lsort -real -index 0 $chains]

# connect
set lockup_master [$db findMaster $lockup_cell]
set buffer_master [$db findMaster $scan_out_buffer]
set lockups 0
set listing {}
set index 0
foreach chain $chains {
  lassign $chain centre domain members
  set port_bit [expr {$scan_first_port + $index}]
  set in_port "scan_in\[$port_bit\]"
  set out_port "scan_out\[$port_bit\]"
  set in_bterm [$block findBTerm $in_port]
  set out_bterm [$block findBTerm $out_port]
  if {$in_bterm eq "NULL" || $out_bterm eq "NULL"} {
    error "scan stitch: no port $in_port or $out_port"
  }
  set source_net [$in_bterm getNet]
  set source_branch ""
  set previous ""
  set lines {}
  set position 0
  foreach flop $members {
    set name [$flop getName]
    set branch [dict get $branch_of $name]
    if {$previous ne "" && $branch ne $source_branch} {
      set lockup_name "scan_lockup_${port_bit}_$position"
      set lockup [odb::dbInst_create $block $lockup_master $lockup_name]
      $lockup setLocation {*}[$previous getLocation]
      $lockup setPlacementStatus PLACED
      [$lockup findITerm CLK] connect [[$previous findITerm CLK] getNet]
      [$lockup findITerm D] connect $source_net
      set source_net [odb::dbNet_create $block "${lockup_name}_q"]
      [$lockup findITerm Q] connect $source_net
      lappend lines "lockup $lockup_name $source_branch"
      incr lockups
    }
    [$flop findITerm SI] connect $source_net
    lappend lines "flop $name $branch"
    set source_net [scan_output_net $block [$flop findITerm QN] "scan_${port_bit}_${position}_qn"]
    set source_branch $branch
    set previous $flop
    incr position
  }

  # The RTL ties the top's scan outputs low until the chains exist.
  set out_net [$out_bterm getNet]
  foreach iterm [$out_net getITerms] {
    if {[$iterm isOutputSignal]} {
      scan_drop_driver $iterm
    }
  }
  set buffer [odb::dbInst_create $block $buffer_master "scan_out_buffer_$port_bit"]
  $buffer setLocation {*}[$previous getLocation]
  $buffer setPlacementStatus PLACED
  [$buffer findITerm A] connect $source_net
  [$buffer findITerm Y] connect $out_net

  lappend listing "chain $index $domain $in_port $out_port [llength $members]"
  lappend listing {*}$lines
  lappend listing "end"
  puts [format "scan chain %d on port bit %d: %s, %d flops, centre x %.1f um" $index $port_bit $domain [llength $members] [expr {$centre / $dbu}]]
  incr index
}

set file [open $build_dir/chains.txt w]
puts $file "# generated by flow/top/scan_stitch.tcl"
puts $file "# chain INDEX DOMAIN SCAN_IN SCAN_OUT FLOPS, then each cell from scan in to scan out"
puts $file [join $listing \n]
close $file
puts "scan stitch: $flop_count flops, [llength $chains] chains, $lockups lockup latches, [dict size $crossing] crossing endpoints"

write_stage 8_scan_stitch
