# Lane global placement, timing driven in both modes
set previous_stage 5_pdn
source flow/lane/load.tcl
read_constraints

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# sites taken in each row, as {row_y {x_low x_high ...}}
set taken {}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] in {NONE UNPLACED}} {
    continue
  }
  set box [$inst getBBox]
  dict lappend taken [$box yMin] [list [$box xMin] [$box xMax]]
}

# Holds a cell on the free sites nearest to a pin, in x plus y, within the
# given rows and up to 40 sites either side. The cell is FIRM from then on,
# so that neither legalization nor the placement improver pulls it away.
proc place_near {inst pin_x pin_y rows} {
  global taken dbu
  set width [[$inst getMaster] getWidth]
  set best_cost -1
  foreach row $rows {
    set row_box [$row getBBox]
    set site_width [[$row getSite] getWidth]
    set y [$row_box yMin]
    set centre_y [expr {$y + [$row_box dy] / 2}]
    set start [expr {[$row_box xMin] + (($pin_x - [$row_box xMin] - $width / 2) / $site_width) * $site_width}]
    for {set step 0} {$step <= 80} {incr step} {
      set shift [expr {($step % 2 == 0 ? 1 : -1) * (($step + 1) / 2) * $site_width}]
      set low [expr {$start + $shift}]
      set high [expr {$low + $width}]
      if {$low < [$row_box xMin] || $high > [$row_box xMax]} {
        continue
      }
      set free 1
      if {[dict exists $taken $y]} {
        foreach span [dict get $taken $y] {
          if {$low < [lindex $span 1] && $high > [lindex $span 0]} {
            set free 0
            break
          }
        }
      }
      if {$free} {
        set cost [expr {abs($low + $width / 2 - $pin_x) + abs($centre_y - $pin_y)}]
        if {$best_cost < 0 || $cost < $best_cost} {
          set best_cost $cost
          set best [list $row $low $high $y]
        }
        break
      }
    }
  }
  if {$best_cost < 0} {
    error "no free sites for [$inst getName] near x = [expr {$pin_x / double($dbu)}] um"
  }
  lassign $best row low high y
  $inst setOrient [$row getOrient]
  $inst setLocation $low $y
  $inst setPlacementStatus FIRM
  dict lappend taken $y [list $low $high]
}

proc pin_centre {bterm} {
  set box [$bterm getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

set rows [lsort -command {apply {{a b} {expr {[[$a getBBox] yMin] - [[$b getBBox] yMin]}}}} [$block getRows]]
set band_rows [lrange $rows 0 [expr {$capture_band_rows - 1}]]
set top_rows [lreverse [lrange $rows end-3 end]]

# clock gates beside their clock pins
set held {}
foreach {clock_port clock_rows} [list clk_adc $band_rows clk_core $top_rows] {
  set bterm [$block findBTerm $clock_port]
  foreach iterm [[$bterm getNet] getITerms] {
    set inst [$iterm getInst]
    if {[string match ICG* [[$inst getMaster] getName]]} {
      place_near $inst {*}[pin_centre $bterm] $clock_rows
      lappend held $inst
    }
  }
}

# capture flops over their ADC pins
set capture [$block findGroup capture_band]
set by_pin {}
foreach inst [$capture getInsts] {
  if {[string match ICG* [[$inst getMaster] getName]]} {
    continue
  }
  set d_net [[$inst findITerm D] getNet]
  set bterm [lindex [$d_net getBTerms] 0]
  if {$bterm eq ""} {
    error "capture flop [$inst getName] is not fed by a port"
  }
  lappend by_pin [list {*}[pin_centre $bterm] $inst]
}
foreach item [lsort -integer -index 0 $by_pin] {
  lassign $item x y inst
  place_near $inst $x $y $band_rows
  lappend held $inst
}
puts "held next to their pins: [llength $held] cells"

# The timing-driven placer stops with an internal error on a fence whose
# cells are all held, so the band group is emptied while it runs. A hard
# blockage keeps the other cells out of the band meanwhile.
set band_members [$capture getInsts]
foreach inst $band_members {
  $capture removeInst $inst
}
set band_box [lindex [[$block findRegion capture_band] getBoundaries] 0]
set band_blockage [odb::dbBlockage_create $block [$band_box xMin] [$band_box yMin] [$band_box xMax] [$band_box yMax]]

global_placement -timing_driven -density $place_density

odb::dbBlockage_destroy $band_blockage
foreach inst $band_members {
  $capture addInst $inst
}
report_design_area

write_stage 6_global_place
