# Top floorplan: the outline from the row of lanes, rows, tracks and layers
source flow/top/load.tcl

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set db [ord::get_db]
set lane [$db findMaster $lane_master]
set sram [$db findMaster $sram_master]
if {$lane eq "NULL" || $sram eq "NULL"} {
  error "floorplan: no LEF for $lane_master or $sram_master"
}
set lane_width [expr {[$lane getWidth] / double($dbu)}]
set lane_height [expr {[$lane getHeight] / double($dbu)}]
set sram_height [expr {[$sram getHeight] / double($dbu)}]

# outline
#
# Across: four lanes and five channels, in whole sites inside the margin.
# Up: half of that, in whole rows.
set core_sites [expr {int(floor((4 * $lane_width + 5 * $lane_channel - 2 * $core_margin) / $site_width))}]
set core_width [expr {$core_sites * $site_width}]
set die_width [expr {$core_width + 2 * $core_margin}]
set core_rows [expr {int(round(($die_width / $aspect_ratio - 2 * $core_margin) / $row_height))}]
set core_height [expr {$core_rows * $row_height}]
set die_height [expr {$core_height + 2 * $core_margin}]
initialize_floorplan -site asap7sc7p5t \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $core_margin $core_margin \
    [expr {$core_margin + $core_width}] [expr {$core_margin + $core_height}]]
source $platform_dir/openRoad/make_tracks.tcl

# layers
set_routing_layers -signal $signal_layers -clock $clock_layers

# constants
#
# Synthesis leaves one tie cell of each kind for the whole top, with the
# mask pins of all four SRAMs among its loads, so every load gets its own.
foreach tie_pin $tie_pins {
  repair_tie_fanout $tie_pin
}

# strip above the lanes
#
# The SRAM hangs from the north core edge, so the room under it is the strip
# less its height. Both halos must fit there. If they don't, the lanes have
# to become wider and lower in their own floorplan: the halo never shrinks.
set lanes [lane_places]
set srams [sram_places]
set lane_xs {}
foreach item $lanes {
  lappend lane_xs [lindex $item 1]
}
set lane_y [lindex $lanes 0 2]
set lane_top [expr {$lane_y + $lane_height}]
set core_top [expr {$core_margin + $core_height}]
set sram_y [lindex $srams 0 2]
set strip [expr {$core_top - $lane_top}]
set under_sram [expr {$sram_y - $lane_top}]
set keepout [expr {$lane_halo + $sram_halo}]

set channels [list [lindex $lane_xs 0]]
for {set n 1} {$n < 4} {incr n} {
  lappend channels [expr {[lindex $lane_xs $n] - [lindex $lane_xs [expr {$n - 1}]] - $lane_width}]
}
lappend channels [expr {$die_width - [lindex $lane_xs 3] - $lane_width}]

set report_dir $build_dir/reports
file mkdir $report_dir
set report [open $report_dir/floorplan.rpt w]
foreach line [list \
  [format "lane outline %.3f x %.3f um" $lane_width $lane_height] \
  [format "die %.3f x %.3f um (%d sites, %d rows, margin %.2f), aspect %.4f" \
    $die_width $die_height $core_sites $core_rows $core_margin [expr {$die_width / $die_height}]] \
  [format "lanes at x %s, y %.2f" [join [lmap x $lane_xs {format %.3f $x}] " "] $lane_y] \
  [format "channels west to east %s um" [join [lmap c $channels {format %.3f $c}] " "]] \
  [format "south channel %.2f um, strip above the lanes %.3f um" $lane_y $strip] \
  [format "SRAMs at y %.3f, top %.3f, core top %.3f" $sram_y [expr {$sram_y + $sram_height}] $core_top] \
  [format "room under each SRAM %.3f um for a keep-out of %.2f (lane %.2f, SRAM %.2f)" \
    $under_sram $keepout $lane_halo $sram_halo]] {
  puts $report $line
  puts "floorplan: $line"
}
close $report

if {$under_sram < $keepout} {
  error "floorplan: the strip leaves $under_sram um under the SRAMs, less than their keep-out of $keepout um"
}
foreach channel $channels {
  if {$channel > $max_channel} {
    error "floorplan: a channel of $channel um is wider than $max_channel um"
  }
}

# south channel fences
#
# Each lane gets an exclusive fence under it for its clk_adc test mux and,
# once repair has put them in, its ADC port buffers. Nothing else then takes
# the sites between the ADC pins and the lane.
set fence_top [expr {round(($lane_y - $lane_halo) * $dbu)}]
foreach item $lanes {
  lassign $item name x
  set lane_index [string index $name end]
  set region [odb::dbRegion_create $block south_channel$lane_index]
  odb::dbBox_create $region [expr {round($x * $dbu)}] [expr {round($core_margin * $dbu)}] \
    [expr {round(($x + $lane_width) * $dbu)}] $fence_top
  $region setRegionType EXCLUSIVE
  odb::dbGroup_create $region south_channel$lane_index
}

# deskew beside its SRAM
#
# Each deskew unit is held to a band along its SRAM's pin edge, on the
# side toward the centre. Without the bands the placer spread some of them
# along the strip and past the far side of their SRAM.
set sram_width [expr {[$sram getWidth] / double($dbu)}]
set band_low [expr {round(($lane_top + $lane_halo) * $dbu)}]
foreach item $srams {
  lassign $item inst x y orient
  regexp {g_line\\?\[([0-9])\\?\]} [$inst getName] -> lane_index
  if {$orient eq "MY"} {
    set west [expr {$x + $sram_width + $sram_halo}]
  } else {
    set west [expr {$x - $sram_halo - $deskew_width}]
  }
  set region [odb::dbRegion_create $block deskew$lane_index]
  odb::dbBox_create $region [expr {round($west * $dbu)}] $band_low \
    [expr {round(($west + $deskew_width) * $dbu)}] [expr {round($core_top * $dbu)}]
  odb::dbGroup_create $region deskew$lane_index
}

# clk_core root beside its port
#
# The root mux and the top's clock gates share a small region at the
# clk_core pin, so every gated branch starts at the root of the tree. The
# placer would otherwise put each gate wherever its enable logic pulls it.
set centre [expr {$die_width / 2.0}]
set region [odb::dbRegion_create $block core_clock]
odb::dbBox_create $region [expr {round(($centre - $core_mux_width / 2.0) * $dbu)}] \
  [expr {round(($core_top - $core_mux_height) * $dbu)}] \
  [expr {round(($centre + $core_mux_width / 2.0) * $dbu)}] [expr {round($core_top * $dbu)}]
odb::dbGroup_create $region core_clock

set held 0
set banded 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[regexp {^u_clocking/g_adc\\?\[([0-9])\\?\]\.u_adc_mux/} $name -> lane_index]} {
    [$block findGroup south_channel$lane_index] addInst $inst
    incr held
  } elseif {[string match u_clocking/u_core_mux/* $name]
            || ([string match u_clocking/* $name] && [string match ICG* [[$inst getMaster] getName]])} {
    [$block findGroup core_clock] addInst $inst
    incr held
  } elseif {[regexp {^g_line\\?\[([0-9])\\?\]\.u_deskew/} $name -> lane_index]
            && ![[$inst getMaster] isBlock]} {
    [$block findGroup deskew$lane_index] addInst $inst
    incr banded
  }
}
puts "floorplan: $held clock mux and gate cells in the south channel fences and beside clk_core"
puts "floorplan: $banded deskew cells in the bands beside their SRAMs"

write_stage 1_floorplan
