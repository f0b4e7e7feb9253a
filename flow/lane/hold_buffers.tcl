# Hold buffers by class, with their share of the standard-cell area

# Walks from a hold buffer back to the first driver that is no hold buffer,
# and forward to every load behind the chain.
proc hold_chain_ends {buffer new_cells} {
  set driver ""
  set inst $buffer
  while {1} {
    set input [$inst findITerm A]
    set net [$input getNet]
    set source ""
    foreach bterm [$net getBTerms] {
      set source port:[$bterm getName]
    }
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set source $iterm
      }
    }
    if {[string match port:* $source] || $source eq ""} {
      set driver $source
      break
    }
    set upstream [$source getInst]
    if {![dict exists $new_cells [$upstream getName]]} {
      set driver $source
      break
    }
    set inst $upstream
  }

  set loads {}
  set pending [list $buffer]
  while {[llength $pending] > 0} {
    set pending [lassign $pending inst]
    set net [[$inst findITerm Y] getNet]
    foreach bterm [$net getBTerms] {
      lappend loads port:[$bterm getName]
    }
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set load [$iterm getInst]
      if {[dict exists $new_cells [$load getName]]} {
        lappend pending $load
      } else {
        lappend loads $iterm
      }
    }
  }
  return [list $driver $loads]
}

proc pin_text {pin} {
  if {[string match port:* $pin] || $pin eq ""} {
    return $pin
  }
  return [[$pin getInst] getName]/[[$pin getMTerm] getName]
}

# Scan first, then ADC capture (from an ADC pin or a capture flop), then
# partition ports, then the rest.
proc hold_class {driver loads capture_names} {
  foreach load $loads {
    if {![string match port:* $load] && [[$load getMTerm] getName] eq "SI"} {
      return scan
    }
    if {[string match port:scan_out* $load]} {
      return scan
    }
  }
  if {[string match port:scan_in* $driver]} {
    return scan
  }
  if {[string match port:adc_* $driver]} {
    return adc_capture
  }
  if {![string match port:* $driver] && $driver ne ""} {
    set name [[$driver getInst] getName]
    if {[dict exists $capture_names $name]} {
      return adc_capture
    }
    foreach iterm [[$driver getInst] getITerms] {
      if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
        foreach bterm [[$iterm getNet] getBTerms] {
          if {[string match adc_* [$bterm getName]]} {
            return adc_capture
          }
          return port
        }
      }
    }
  }
  if {[string match port:* $driver]} {
    return port
  }
  foreach load $loads {
    if {[string match port:* $load]} {
      return port
    }
    foreach iterm [[$load getInst] getITerms] {
      if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL" && [llength [[$iterm getNet] getBTerms]] > 0} {
        return port
      }
    }
  }
  return other
}

proc cell_area {inst} {
  set master [$inst getMaster]
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  return [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
}

# Writes the table and returns the share of the cell area, in percent.
# Hold repair names its buffers holdN, inside the module of the load, in
# every stage, so the count covers all the hold buffers in the layout.
proc report_hold_buffers {report_file} {
  set block [ord::get_db_block]
  set capture_names {}
  foreach inst [[$block findGroup capture_band] getInsts] {
    if {[[$inst getMaster] isSequential]} {
      dict set capture_names [$inst getName] 1
    }
  }
  set new_cells {}
  set standard_area 0.0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master getType] in {CORE_WELLTAP CORE_SPACER} || [$master isFiller]} {
      continue
    }
    set standard_area [expr {$standard_area + [cell_area $inst]}]
    if {[regexp {(^|/)hold[0-9]+$} [$inst getName]]} {
      dict set new_cells [$inst getName] $inst
    }
  }
  foreach class {scan port adc_capture other} {
    set count($class) 0
    set area($class) 0.0
  }
  set out [open $report_file w]
  dict for {name inst} $new_cells {
    lassign [hold_chain_ends $inst $new_cells] driver loads
    set class [hold_class $driver $loads $capture_names]
    incr count($class)
    set area($class) [expr {$area($class) + [cell_area $inst]}]
    puts $out [format "%-12s %-30s %-22s %s -> %s" $class $name [[$inst getMaster] getName] \
      [pin_text $driver] [pin_text [lindex $loads 0]]]
  }
  set total_count 0
  set total_area 0.0
  set summary [format "%-12s %8s %10s %8s" class buffers "area um2" "share"]
  foreach class {scan port adc_capture other} {
    incr total_count $count($class)
    set total_area [expr {$total_area + $area($class)}]
    append summary \n [format "%-12s %8d %10.2f %7.2f%%" $class $count($class) $area($class) \
      [expr {100.0 * $area($class) / $standard_area}]]
  }
  append summary \n [format "%-12s %8d %10.2f %7.2f%%" all $total_count $total_area \
    [expr {100.0 * $total_area / $standard_area}]]
  append summary \n [format "standard-cell area %.1f um2" $standard_area]
  puts $out "\n$summary"
  close $out
  foreach line [split $summary \n] {
    puts "hold $line"
  }
  return [expr {100.0 * $total_area / $standard_area}]
}
