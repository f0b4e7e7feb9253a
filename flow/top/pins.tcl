# Top pins: each ADC group under its lane, the streams and clk_core on the north edge, test on the sides
set previous_stage 2_scan_swap
source flow/top/load.tcl

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set die_width [expr {[$die dx] / double($dbu)}]
set die_height [expr {[$die dy] / double($dbu)}]
set lane [[ord::get_db] findMaster $lane_master]

proc track_near {layer value axis} {
  set grid [[ord::get_db_block] findTrackGrid [[ord::get_db_tech] findLayer $layer]]
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  if {$axis eq "x"} {
    set origin [lindex [$grid getGridPatternX 0] 0]
    set step [lindex [$grid getGridPatternX 0] 2]
  } else {
    set origin [lindex [$grid getGridPatternY 0] 0]
    set step [lindex [$grid getGridPatternY 0] 2]
  }
  set index [expr {round(($value * $dbu - $origin) / double($step))}]
  return [expr {($origin + $index * $step) / double($dbu)}]
}

# Places the names in order from start at the given step, along the edge
# that the layer's direction allows.
proc place_in_order {names layer edge start step} {
  global die_width die_height
  set position $start
  foreach name $names {
    if {$edge in {north south}} {
      set x [track_near $layer $position x]
      set y [expr {$edge eq "north" ? $die_height : 0.0}]
    } else {
      set x [expr {$edge eq "east" ? $die_width : 0.0}]
      set y [track_near $layer $position y]
    }
    place_pin -pin_name $name -layer $layer -location [list $x $y] -force_to_die_boundary
    set position [expr {$position + $step}]
  }
}

# south edge
#
# Every ADC port sits straight under the lane pin that it feeds, so each
# route is a short M5 drop through the south channel.
set south 0
foreach item [lane_places] {
  lassign $item name lane_x
  set lane_index [string index $name end]
  foreach mterm [$lane getMTerms] {
    set pin [$mterm getName]
    if {[regexp {^adc_data(\[[0-9]+\])$} $pin -> bit]} {
      set port adc${lane_index}_data$bit
    } elseif {$pin eq "adc_frame"} {
      set port adc${lane_index}_frame
    } elseif {$pin eq "clk_adc"} {
      set port clk_adc$lane_index
    } elseif {$pin eq "rst_adc_n"} {
      set port rst_adc${lane_index}_n
    } else {
      continue
    }
    set box [$mterm getBBox]
    set x [expr {$lane_x + ([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
    place_pin -pin_name $port -layer $pin_layer_vertical -location [list [track_near $pin_layer_vertical $x x] 0] \
      -force_to_die_boundary
    incr south
  }
}
puts "south pins: $south under their lanes"

# north edge
#
# clk_core takes the centre with rst_core_n beside it. The equalizer bus
# runs east from there in bit order, and the configuration and status
# streams run west, so the centre logic sits under its own ports.
set centre [expr {$die_width / 2.0}]
set east [list rst_core_n eq_valid]
for {set bit 0} {$bit < [llength [get_ports eq_data*]]} {incr bit} {
  lappend east "eq_data\[$bit\]"
}
set west [list cfg_ready]
for {set bit 31} {$bit >= 0} {incr bit -1} {
  lappend west "cfg_data\[$bit\]"
}
lappend west cfg_valid sts_ready
for {set bit 31} {$bit >= 0} {incr bit -1} {
  lappend west "sts_data\[$bit\]"
}
lappend west sts_valid

# The pitch is the settings' unless the SRAMs of lanes 1 and 2, with their
# halos, leave less room on either side of the centre.
set room_west $centre
set room_east [expr {$die_width - $centre}]
foreach item [sram_places] {
  set sram_x [lindex $item 1]
  set sram_width [expr {[[[lindex $item 0] getMaster] getWidth] / double($dbu)}]
  if {$sram_x > $centre} {
    set room_east [expr {min($room_east, $sram_x - $sram_halo - $centre)}]
  } else {
    set room_west [expr {min($room_west, $centre - $sram_x - $sram_width - $sram_halo)}]
  }
}
set track [expr {[[[ord::get_db_tech] findLayer $pin_layer_vertical] getPitch] / double($dbu)}]
set fit [expr {min($room_east / ([llength $east] + 1), $room_west / ([llength $west] + 1))}]
set pitch [expr {min($north_pin_pitch, floor($fit / $track) * $track)}]
if {$pitch < $track} {
  error "pins: [llength $east] and [llength $west] north pins do not fit between the SRAMs"
}
place_pin -pin_name clk_core -layer $pin_layer_vertical \
  -location [list [track_near $pin_layer_vertical $centre x] $die_height] -force_to_die_boundary
place_in_order $east $pin_layer_vertical north [expr {$centre + $pitch}] $pitch
place_in_order $west $pin_layer_vertical north [expr {$centre - $pitch}] [expr {-$pitch}]
puts [format "north pins: %d from x %.2f to %.2f um at a pitch of %.3f um" \
  [expr {[llength $east] + [llength $west] + 1}] [expr {$centre - [llength $west] * $pitch}] \
  [expr {$centre + [llength $east] * $pitch}] $pitch]

# west and east edges
#
# Lanes 0 and 1 and the top's first eight chains come in from the west,
# lanes 2 and 3 and the other eight from the east, level with the strip,
# where the lanes' own scan pins are.
set lane_top [expr {[lindex [lane_places] 0 2] + [$lane getHeight] / double($dbu)}]
set strip_middle [expr {($lane_top + $die_height) / 2.0}]
set west [list clk_test test_mode scan_en]
set east {}
set top_chains_west [expr {$scan_first_port + $scan_chains / 2}]
for {set bit 0} {$bit < $scan_first_port + $scan_chains} {incr bit} {
  if {$bit < $scan_first_port / 2 || ($bit >= $scan_first_port && $bit < $top_chains_west)} {
    lappend west "scan_in\[$bit\]" "scan_out\[$bit\]"
  } else {
    lappend east "scan_in\[$bit\]" "scan_out\[$bit\]"
  }
}
foreach {edge names} [list west $west east $east] {
  set start [expr {$strip_middle - ([llength $names] - 1) / 2.0 * $side_pin_pitch}]
  place_in_order $names $pin_layer_horizontal $edge $start $side_pin_pitch
  puts "$edge pins: [llength $names]"
}

# every port placed
set unplaced {}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  set bpins [$bterm getBPins]
  if {[llength $bpins] == 0 || [[lindex $bpins 0] getPlacementStatus] in {NONE UNPLACED}} {
    lappend unplaced [$bterm getName]
  }
}
if {[llength $unplaced] > 0} {
  error "pins: [llength $unplaced] ports without a place, such as [lindex $unplaced 0]"
}

write_stage 3_pins
