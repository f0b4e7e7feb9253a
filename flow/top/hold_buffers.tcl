# Hold buffers of the top by class, with their share of the standard-cell area
source flow/lane/hold_buffers.tcl

# Scan first (a scan input pin or port at either end), then SRAM pins, then
# partition and top ports, then the rest.
proc top_hold_class {driver loads} {
  global sram_master lane_master
  set ends [concat [list $driver] $loads]
  foreach pin $ends {
    if {$pin eq ""} {
      continue
    }
    if {[string match port:scan_* $pin]} {
      return scan
    }
    if {![string match port:* $pin] && [[$pin getMTerm] getName] eq "SI"} {
      return scan
    }
    if {![string match port:* $pin] && [[[$pin getInst] getMaster] getName] eq $lane_master
        && [string match scan_* [[$pin getMTerm] getName]]} {
      return scan
    }
  }
  foreach pin $ends {
    if {$pin ne "" && ![string match port:* $pin] && [[[$pin getInst] getMaster] getName] eq $sram_master} {
      return sram
    }
  }
  foreach pin $ends {
    if {[string match port:* $pin]} {
      return port
    }
    if {$pin ne "" && [[[$pin getInst] getMaster] getName] eq $lane_master} {
      return port
    }
  }
  return other
}

# Writes the table and returns the share of the cell area, in percent.
# Repair names its hold buffers holdN in every stage, so the count covers
# all of them.
proc report_top_hold_buffers {report_file} {
  set block [ord::get_db_block]
  set new_cells {}
  set standard_area 0.0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master getType] in {CORE_WELLTAP CORE_SPACER} || [$master isFiller]} {
      continue
    }
    set standard_area [expr {$standard_area + [cell_area $inst]}]
    if {[regexp {(^|/)hold[0-9]+$} [$inst getName]]} {
      dict set new_cells [$inst getName] $inst
    }
  }
  set classes {scan port sram other}
  foreach class $classes {
    set count($class) 0
    set area($class) 0.0
  }
  set out [open $report_file w]
  dict for {name inst} $new_cells {
    lassign [hold_chain_ends $inst $new_cells] driver loads
    set class [top_hold_class $driver $loads]
    incr count($class)
    set area($class) [expr {$area($class) + [cell_area $inst]}]
    puts $out [format "%-8s %-40s %-22s %s -> %s" $class $name [[$inst getMaster] getName] \
      [pin_text $driver] [pin_text [lindex $loads 0]]]
  }
  set total_count 0
  set total_area 0.0
  set summary [format "%-8s %8s %10s %8s" class buffers "area um2" "share"]
  foreach class $classes {
    incr total_count $count($class)
    set total_area [expr {$total_area + $area($class)}]
    append summary \n [format "%-8s %8d %10.2f %7.2f%%" $class $count($class) $area($class) \
      [expr {100.0 * $area($class) / $standard_area}]]
  }
  append summary \n [format "%-8s %8d %10.2f %7.2f%%" all $total_count $total_area \
    [expr {100.0 * $total_area / $standard_area}]]
  append summary \n [format "standard-cell area %.1f um2" $standard_area]
  puts $out "\n$summary"
  close $out
  foreach line [split $summary \n] {
    puts "hold $line"
  }
  return [expr {100.0 * $total_area / $standard_area}]
}
