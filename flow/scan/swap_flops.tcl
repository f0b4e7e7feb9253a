# Scan flop swap by odb, shared by the lane and the top

# Replaces every flop by its scan twin and ties the new SE pins to the scan
# enable. The twin takes the old name, location and group. SI stays open
# until the chains are stitched. A flop with no twin stops the run.
proc swap_scan_flops {block scan_enable cell_map} {
  set db [ord::get_db]
  set scan_net [[$block findBTerm $scan_enable] getNet]
  set swapped 0
  set unmapped {}

  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![$master isSequential]} {
      continue
    }
    set master_name [$master getName]
    if {[string match SDF* $master_name] || [string match ICG* $master_name]} {
      continue
    }
    if {![regexp {^(DFF[A-Za-z]+x[0-9]+)(_.*)$} $master_name -> base suffix]} {
      continue
    }
    if {![dict exists $cell_map $base]} {
      lappend unmapped "[$inst getName] ($master_name)"
      continue
    }
    set scan_master [$db findMaster "[dict get $cell_map $base]$suffix"]
    if {$scan_master eq "NULL"} {
      lappend unmapped "[$inst getName] ($master_name)"
      continue
    }

    set name [$inst getName]
    set group [$inst getGroup]
    set location [$inst getLocation]
    set status [$inst getPlacementStatus]
    set connections {}
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && ![$iterm isSpecial]} {
        lappend connections [[$iterm getMTerm] getName] $net
      }
    }

    odb::dbInst_destroy $inst
    set scan_inst [odb::dbInst_create $block $scan_master $name]
    dict for {pin net} $connections {
      set iterm [$scan_inst findITerm $pin]
      if {$iterm eq "NULL"} {
        error "scan swap: $name has no pin $pin on [$scan_master getName]"
      }
      $iterm connect $net
    }
    [$scan_inst findITerm SE] connect $scan_net
    if {$group ne "NULL"} {
      $group addInst $scan_inst
    }
    if {$status ne "NONE" && $status ne "UNPLACED"} {
      $scan_inst setLocation {*}$location
      $scan_inst setPlacementStatus $status
    }
    incr swapped
  }

  if {[llength $unmapped] > 0} {
    error "scan swap: [llength $unmapped] flops have no scan twin, first [lindex $unmapped 0]"
  }
  return $swapped
}
