# Top power grid: rails, M5 to M7 straps, an M8 and M9 mesh, and the macros joined to it
set previous_stage 5_taps
source flow/top/load.tcl

add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS

# core grid
#
# The rails reach M5 straps as in the lane, and M6 and M7 carry them to the
# M8 and M9 mesh under the bumps. The supply pins of the block are its M9
# straps.
define_pdn_grid -name top -voltage_domains CORE -pins [lindex $supply_layers end]
add_pdn_stripe -grid top -layer M1 -width $rail_width -followpins
add_pdn_stripe -grid top -layer M2 -width $rail_width -followpins
add_pdn_stripe -grid top -layer M5 -width $strap_width -spacing $strap_spacing \
  -pitch $strap_pitch -offset $strap_offset
add_pdn_stripe -grid top -layer M6 -width $m6_width -spacing $m6_spacing \
  -pitch $m6_pitch -offset $m6_offset
add_pdn_stripe -grid top -layer M7 -width $m7_width -spacing $m7_spacing \
  -pitch $m7_pitch -offset $m7_offset
add_pdn_stripe -grid top -layer M8 -width $mesh_width -spacing $mesh_spacing \
  -pitch $mesh_pitch -offset $m8_offset
add_pdn_stripe -grid top -layer M9 -width $mesh_width -spacing $mesh_spacing \
  -pitch $mesh_pitch -offset $m9_offset
add_pdn_connect -grid top -layers {M1 M2}
add_pdn_connect -grid top -layers {M2 M5}
add_pdn_connect -grid top -layers {M5 M6}
# The default via arrays between M6 and M7, and between M8 and M9, break
# the kit's cut spacing, so both connects get a cut pitch.
add_pdn_connect -grid top -layers {M6 M7} -cut_pitch $m6_m7_cut_pitch
add_pdn_connect -grid top -layers {M7 M8}
add_pdn_connect -grid top -layers {M8 M9} -cut_pitch $m8_m9_cut_pitch

# lanes
#
# A lane's current leaves through its M5 supply straps, and sign-off hangs
# each strap's share of it on the strap's midpoint. The lanes get M6 of their
# own at the core pitch, placed so that an M6 pair crosses every strap at its
# midpoint. The core M6 stops at the lane edges, and the core M7 runs on over
# the lanes.
set lane [[ord::get_db] findMaster $lane_master]
set dbu [[ord::get_db_block] getDbUnitsPerMicron]
foreach mterm [$lane getMTerms] {
  set net [$mterm getName]
  if {$net ni {VDD VSS}} {
    continue
  }
  foreach mpin [$mterm getMPins] {
    foreach box [$mpin getGeometry] {
      dict set lane_midpoint $net [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
    }
  }
}
if {abs([dict get $lane_midpoint VDD] - [dict get $lane_midpoint VSS]) > 0.01} {
  error "pdn: the lane's VDD and VSS straps have different midpoints"
}
set m6_step [expr {$m6_width + $m6_spacing}]
set lane_m6_offset [expr {fmod([dict get $lane_midpoint VSS] - $m6_step / 2.0, $m6_pitch)}]
puts [format "pdn: lane M6 offset %.3f um" $lane_m6_offset]

define_pdn_grid -name lanes -macro -cells $lane_master -voltage_domains CORE
add_pdn_stripe -grid lanes -layer M6 -width $m6_width -spacing $m6_spacing \
  -pitch $m6_pitch -offset $lane_m6_offset
add_pdn_connect -grid lanes -layers {M5 M6}
add_pdn_connect -grid lanes -layers {M6 M7} -cut_pitch $m6_m7_cut_pitch

# SRAMs
#
# Their supply pins are M4 bars across the whole width, so a fine M5 grid
# over each SRAM picks them up and meets the core M6 straps. An SRAM is
# narrower than the core M7 pitch, so it gets two M7 pairs of its own, away
# from its pin column.
define_pdn_grid -name srams -macro -cells $sram_master -voltage_domains CORE
add_pdn_stripe -grid srams -layer M5 -width $sram_strap_width -spacing $sram_strap_spacing \
  -pitch $sram_strap_pitch -offset $sram_strap_offset
add_pdn_stripe -grid srams -layer M7 -width $m7_width -spacing $sram_m7_spacing \
  -pitch $sram_m7_pitch -offset $sram_m7_offset -number_of_straps $sram_m7_pairs
add_pdn_connect -grid srams -layers {M4 M5}
add_pdn_connect -grid srams -layers {M5 M6}
add_pdn_connect -grid srams -layers {M6 M7} -cut_pitch $m6_m7_cut_pitch
add_pdn_connect -grid srams -layers {M7 M8}

pdngen

write_stage 6_pdn
