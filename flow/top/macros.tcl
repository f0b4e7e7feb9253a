# Top macros: the four lanes in a row on the south edge, each SRAM above its lane
set previous_stage 3_pins
source flow/top/load.tcl

set block [ord::get_db_block]

proc hold_macro {inst x y orient} {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  $inst setOrient $orient
  $inst setLocation [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]
  $inst setPlacementStatus FIRM
  set box [$inst getBBox]
  puts [format "macro %s (%s) at %.3f %.3f to %.3f %.3f, %s" [$inst getName] [[$inst getMaster] getName] \
    [expr {[$box xMin] / double($dbu)}] [expr {[$box yMin] / double($dbu)}] \
    [expr {[$box xMax] / double($dbu)}] [expr {[$box yMax] / double($dbu)}] $orient]
}

# SRAMs
#
# The rows are cut around the SRAMs alone first, with their own wider halo.
# The tap stage then cuts around every macro with the lanes' halo, which
# leaves the SRAMs' cuts as they are.
foreach item [sram_places] {
  hold_macro {*}$item
}
cut_rows -halo_width_x $sram_halo -halo_width_y $sram_halo

# lanes
foreach item [lane_places] {
  lassign $item name x y
  set inst [$block findInst $name]
  if {$inst eq "NULL"} {
    error "macros: no instance $name"
  }
  hold_macro $inst $x $y R0
}

write_stage 4_macros
