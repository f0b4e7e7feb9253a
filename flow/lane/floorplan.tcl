# Lane floorplan: outline, rows, tracks, layers and the capture band
source flow/lane/load.tcl
read_constraints

# outline
set core_width [expr {$core_sites * $site_width}]
set core_height [expr {$core_rows * $row_height}]
set die_width [expr {$core_width + 2 * $core_margin}]
set die_height [expr {$core_height + 2 * $core_margin}]
initialize_floorplan -site asap7sc7p5t \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $core_margin $core_margin \
    [expr {$core_margin + $core_width}] [expr {$core_margin + $core_height}]]
source $platform_dir/openRoad/make_tracks.tcl

# layers
set_routing_layers -signal $signal_layers -clock $clock_layers

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_lx [$core xMin]
set core_ly [$core yMin]
set core_ux [$core xMax]
set core_uy [$core yMax]

# capture band
#
# The band is an exclusive fence along the south edge. It holds the ADC
# capture flops, and later their port buffers, so nothing else competes
# for the sites next to the ADC pins.
set band_top [expr {$core_ly + round($capture_band_rows * $row_height * $dbu)}]
set band [odb::dbRegion_create $block capture_band]
odb::dbBox_create $band $core_lx $core_ly $core_ux $band_top
$band setRegionType EXCLUSIVE
set capture_group [odb::dbGroup_create $band capture_band]

proc port_loads {block port_name} {
  set loads {}
  foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    if {$name ne $port_name && ![string match "${port_name}\\\[*" $name]} {
      continue
    }
    set net [$bterm getNet]
    if {$net eq "NULL"} {
      continue
    }
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal]} {
        lappend loads [$iterm getInst]
      }
    }
  }
  return $loads
}

set capture_count 0
foreach port {adc_data adc_frame} {
  foreach inst [port_loads $block $port] {
    if {[[$inst getMaster] isSequential]} {
      $capture_group addInst $inst
      incr capture_count
    }
  }
}
puts "capture band: $capture_count flops in rows 0 to [expr {$capture_band_rows - 1}]"

# The ADC clock gate goes into the band as well, next to the clk_adc pin.
foreach inst [port_loads $block clk_adc] {
  if {[string match ICG* [[$inst getMaster] getName]]} {
    $capture_group addInst $inst
  }
}

write_stage 1_floorplan
