# Lane pins: the ADC group on the south edge, every other port on the north edge
set previous_stage 2_scan_swap
source flow/lane/load.tcl
read_constraints

# A grade that keeps another release's pins copies them from the file that
# LANE_PIN_PLACES names, since the placer would choose them again from the new netlist.
if {[info exists ::env(LANE_PIN_PLACES)] && $::env(LANE_PIN_PLACES) ne ""} {
  source $::env(LANE_PIN_PLACES)
  puts "pins: copied from $::env(LANE_PIN_PLACES)"
  write_stage 3_pins
  exit
}

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set die_width [expr {[$die dx] / double($dbu)}]
set die_top [expr {[$die yMax] / double($dbu)}]
set middle [expr {$die_width / 2.0}]

# M4 runs east-west in this kit, so pins on the north and south edges
# are on M5, the layer that the top also uses to come down onto them.
place_pin -pin_name clk_core -layer $pin_layer -location [list $middle $die_top] -force_to_die_boundary

# south edge, in bit order with the ADC clock in the middle
#
# The top brings the ADC bus up from its own south edge in the same
# order, so these pins are spread evenly rather than left to the placer.
set adc_width [llength [get_ports adc_data*]]
set south {}
for {set bit 0} {$bit < $adc_width / 2} {incr bit} {
  lappend south "adc_data\[$bit\]"
}
lappend south adc_frame clk_adc rst_adc_n
for {set bit [expr {$adc_width / 2}]} {$bit < $adc_width} {incr bit} {
  lappend south "adc_data\[$bit\]"
}
set track [expr {[[[ord::get_db_tech] findLayer $pin_layer] getPitch] / double($dbu)}]
set span [expr {$die_width - 2 * $pin_corner_avoidance}]
set pin_pitch [expr {floor($span / [llength $south] / $track) * $track}]
set first [expr {$middle - ([llength $south] - 1) / 2.0 * $pin_pitch}]
set position 0
foreach name $south {
  place_pin -pin_name $name -layer $pin_layer \
    -location [list [expr {$first + $position * $pin_pitch}] 0] -force_to_die_boundary
  incr position
}
puts "south pins: [llength $south] at a pitch of $pin_pitch um"

# north edge
set north {}
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {[$bterm getSigType] in {POWER GROUND} || $name eq "clk_core" || $name in $south} {
    continue
  }
  lappend north $name
}
set_io_pin_constraint -pin_names $north -region top:*
place_pins -hor_layers M4 -ver_layers $pin_layer \
  -corner_avoidance $pin_corner_avoidance \
  -exclude left:* -exclude right:*
puts "north pins: [llength $north]"

write_stage 3_pins
