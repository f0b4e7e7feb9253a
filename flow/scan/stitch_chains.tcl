# Scan chain stitching by location, shared by the lane and the top

# Driver of a net: an instance terminal, a port, or NULL
proc scan_net_driver {net} {
  set driver [$net getFirstOutput]
  if {$driver ne "NULL"} {
    return [list iterm $driver]
  }
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "INPUT"} {
      return [list bterm $bterm]
    }
  }
  return [list none NULL]
}

proc scan_input_iterms {inst} {
  set inputs {}
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
      lappend inputs $iterm
    }
  }
  return $inputs
}

# Clock root and gate branch of a register clock pin. The walk goes up
# through buffers, inverters, muxes and clock gates, and keeps the clock
# ports that it reaches. The test clock is dropped where a mux also passes
# a functional clock.
proc scan_clock_of {clock_iterm clock_ports test_clock} {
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
      lappend roots [$driver getName]
      continue
    }
    if {$kind eq "none"} {
      continue
    }
    set inst [$driver getInst]
    set master_name [[$inst getMaster] getName]
    if {[string match ICG* $master_name]} {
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
  set clock_roots {}
  foreach root [lsort -unique $roots] {
    if {$root in $clock_ports} {
      lappend clock_roots $root
    }
  }
  set roots $clock_roots
  if {[llength $roots] > 1} {
    set roots [lsearch -all -inline -not -exact $roots $test_clock]
  }
  if {[llength $roots] != 1} {
    error "scan stitch: [[$clock_iterm getInst] getName] has clock roots {$roots}"
  }
  set root [lindex $roots 0]
  if {$branch eq ""} {
    set branch $root
  }
  return [list $root $branch]
}

# A crossing endpoint captures from another clock domain or from an
# asynchronous port, within a few levels of logic. Synchronizer first
# stages are of this kind, and no chain may end on one.
proc scan_crossing_endpoint {flop domain_of async_ports depth} {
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
      if {[lsearch -exact $async_ports [$driver getName]] >= 0} {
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
    if {$level >= $depth || [[$inst getMaster] isSequential]} {
      continue
    }
    foreach input [scan_input_iterms $inst] {
      lappend pending [list [$input getNet] [expr {$level + 1}]]
    }
  }
  return 0
}

# Serpentine order over horizontal bands, west to east in even bands
proc scan_serpentine {flops band_height} {
  set keyed {}
  foreach flop $flops {
    lassign [$flop getLocation] x y
    set band [expr {$y / $band_height}]
    set key [expr {$band % 2 == 0 ? $x : -$x}]
    lappend keyed [list $band $key $flop]
  }
  set ordered {}
  foreach item [lsort -integer -index 0 [lsort -integer -index 1 $keyed]] {
    lappend ordered [lindex $item 2]
  }
  return $ordered
}

# Number of chains for each domain: enough for the length limit, and the
# rest to the domains with the longest chains
proc scan_chain_split {counts chain_count max_flops} {
  set split {}
  set used 0
  dict for {domain count} $counts {
    set chains [expr {($count + $max_flops - 1) / $max_flops}]
    dict set split $domain $chains
    incr used $chains
  }
  if {$used > $chain_count} {
    error "scan stitch: $used chains needed for $max_flops flops each, $chain_count available"
  }
  while {$used < $chain_count} {
    set longest ""
    set longest_length 0
    dict for {domain count} $counts {
      set length [expr {double($count) / [dict get $split $domain]}]
      if {$length > $longest_length} {
        set longest $domain
        set longest_length $length
      }
    }
    dict incr split $longest
    incr used
  }
  return $split
}

# Frees a net of its driver. A driver that served nothing else goes, and
# so does a tie cell left with no load behind it.
proc scan_drop_driver {iterm} {
  set inst [$iterm getInst]
  set net [$iterm getNet]
  set other_loads [expr {[llength [$net getITerms]] - 1 + [llength [$net getBTerms]] - 1}]
  if {$other_loads > 0} {
    $iterm disconnect
    return
  }
  set inputs {}
  foreach input [scan_input_iterms $inst] {
    lappend inputs [$input getNet]
  }
  odb::dbInst_destroy $inst
  foreach input_net $inputs {
    if {[llength [$input_net getBTerms]] > 0 || [llength [$input_net getITerms]] != 1} {
      continue
    }
    set tie [[lindex [$input_net getITerms] 0] getInst]
    if {[string match TIE* [[$tie getMaster] getName]]} {
      odb::dbInst_destroy $tie
      odb::dbNet_destroy $input_net
    }
  }
}

proc scan_output_net {block iterm name} {
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block $name]
    $iterm connect $net
  }
  return $net
}

# Stitches the scan flops into chains and writes the chain list. Options
# come as a dict: chains, max_flops, band_height (um), lockup_cell,
# output_buffer, scan_in, scan_out, clock_ports, test_clock, async_ports
# and chain_file.
proc stitch_scan_chains {block options} {
  set db [ord::get_db]
  set dbu [$block getDbUnitsPerMicron]
  set band_height [expr {round([dict get $options band_height] * $dbu)}]
  set max_flops [dict get $options max_flops]
  set test_clock [dict get $options test_clock]

  # flops, domains and branches
  set domain_of {}
  set branch_of {}
  set flops {}
  foreach inst [$block getInsts] {
    if {![string match SDF* [[$inst getMaster] getName]]} {
      continue
    }
    lassign [scan_clock_of [$inst findITerm CLK] [dict get $options clock_ports] $test_clock] root branch
    dict set domain_of [$inst getName] $root
    dict set branch_of [$inst getName] $branch
    lappend flops $inst
  }

  # crossing endpoints
  set crossing {}
  foreach flop $flops {
    if {[scan_crossing_endpoint $flop $domain_of [dict get $options async_ports] 6]} {
      dict set crossing [$flop getName] 1
    }
  }

  # order by domain, then branch (largest first), then location
  set by_domain {}
  foreach flop $flops {
    set name [$flop getName]
    dict lappend by_domain [dict get $domain_of $name] $flop
  }
  set counts {}
  foreach domain [lsort [dict keys $by_domain]] {
    dict set counts $domain [llength [dict get $by_domain $domain]]
  }
  set split [scan_chain_split $counts [dict get $options chains] $max_flops]

  set chains {}
  dict for {domain count} $counts {
    set by_branch {}
    foreach flop [dict get $by_domain $domain] {
      dict lappend by_branch [dict get $branch_of [$flop getName]] $flop
    }
    set branches {}
    dict for {branch members} $by_branch {
      lappend branches [list [llength $members] $branch]
    }
    set ordered {}
    foreach item [lsort -integer -decreasing -index 0 [lsort -index 1 $branches]] {
      lappend ordered {*}[scan_serpentine [dict get $by_branch [lindex $item 1]] $band_height]
    }
    set pieces [dict get $split $domain]
    set length [expr {($count + $pieces - 1) / $pieces}]
    for {set piece 0} {$piece < $pieces} {incr piece} {
      set members [lrange $ordered [expr {$piece * $length}] [expr {($piece + 1) * $length - 1}]]
      # keep a crossing endpoint off the end of the chain
      set last [expr {[llength $members] - 1}]
      for {set k $last} {$k >= 0} {incr k -1} {
        if {![dict exists $crossing [[lindex $members $k] getName]]} {
          break
        }
      }
      if {$k < 0} {
        error "scan stitch: a $domain chain holds only crossing endpoints"
      }
      if {$k != $last} {
        set tail [lindex $members $k]
        set members [lreplace $members $k $k]
        lappend members $tail
      }
      lappend chains [list $domain $members]
    }
  }

  # connect
  set lockup_master [$db findMaster [dict get $options lockup_cell]]
  set buffer_master [$db findMaster [dict get $options output_buffer]]
  set scan_in [dict get $options scan_in]
  set scan_out [dict get $options scan_out]
  set lockups 0
  set listing {}
  set index 0
  foreach chain $chains {
    lassign $chain domain members
    set in_port "${scan_in}\[$index\]"
    set out_port "${scan_out}\[$index\]"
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
        set lockup_name "scan_lockup_${index}_$position"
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
      set source_net [scan_output_net $block [$flop findITerm QN] "scan_${index}_${position}_qn"]
      set source_branch $branch
      set previous $flop
      incr position
    }

    # the old driver of the scan output is a tie or a buffer of one
    set out_net [$out_bterm getNet]
    foreach iterm [$out_net getITerms] {
      if {[$iterm isOutputSignal]} {
        scan_drop_driver $iterm
      }
    }
    set buffer [odb::dbInst_create $block $buffer_master "scan_out_buffer_$index"]
    $buffer setLocation {*}[$previous getLocation]
    $buffer setPlacementStatus PLACED
    [$buffer findITerm A] connect $source_net
    [$buffer findITerm Y] connect $out_net

    lappend listing "chain $index $domain $in_port $out_port [llength $members]"
    lappend listing {*}$lines
    lappend listing "end"
    puts "scan chain $index: $domain, [llength $members] flops"
    incr index
  }

  set file [open [dict get $options chain_file] w]
  puts $file "# generated by flow/scan/stitch_chains.tcl"
  puts $file "# chain INDEX DOMAIN SCAN_IN SCAN_OUT FLOPS, then each cell from scan in to scan out"
  puts $file "# with its gate branch. Each flop passes its scan data on from QN, inverted; a lockup"
  puts $file "# latch passes it on as it is."
  puts $file [join $listing \n]
  close $file
  puts "scan stitch: [llength $flops] flops, [llength $chains] chains, $lockups lockup latches, [dict size $crossing] crossing endpoints"
  return [llength $chains]
}
