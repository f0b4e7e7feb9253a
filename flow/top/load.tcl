# Opening of every top stage: settings, libraries, the previous stage, constraints
source flow/top/settings.tcl

set platform_dir $::env(PLATFORM_DIR)
set build_dir $::env(TOP_BUILD)
set lane_views $::env(TOP_LANE_VIEWS)
set_thread_count $thread_count
set stage_start [clock milliseconds]

proc write_stage {name} {
  global build_dir stage_start
  write_db $build_dir/$name.odb
  write_def $build_dir/$name.def
  puts [format "stage %s: %.1f s" $name [expr {([clock milliseconds] - $stage_start) / 1000.0}]]
}

proc read_constraints {} {
  global platform_dir dont_use_cells slow_libs
  global m8_resistance m9_resistance
  read_sdc -mode func $::env(TOP_SDC_FUNC)
  read_sdc -mode shift $::env(TOP_SDC_SHIFT)
  define_scene func_slow -mode func -liberty $slow_libs
  define_scene shift_slow -mode shift -liberty $slow_libs
  set_mode func
  source $platform_dir/setRC.tcl
  # The platform leaves M8 and M9 without resistance, which stops any drop
  # analysis of the mesh. These are the extraction rules' values.
  set_layer_rc -layer M8 -resistance $m8_resistance
  set_layer_rc -layer M9 -resistance $m9_resistance
  set_dont_use $dont_use_cells
}

# slow corner only
#
# The cells come first, since the first library sets the units (ps, fF).
# The SRAM view is in ns and goes last.
set slow_libs {}
foreach vt $cell_vts {
  foreach lib [lsort [glob $platform_dir/lib/NLDM/asap7sc7p5t_*_${vt}VT_SS_nldm_2*.lib*]] {
    read_liberty $lib
    lappend slow_libs $lib
  }
}
foreach lib [list $lane_views/${lane_master}_SS.lib $platform_dir/$sram_lib] {
  read_liberty $lib
  lappend slow_libs $lib
}

if {[info exists previous_stage]} {
  read_db $build_dir/$previous_stage.odb
} else {
  read_lef $platform_dir/$tech_lef
  foreach lef [concat $cell_lefs $macro_lefs] {
    read_lef $platform_dir/$lef
  }
  read_lef $lane_views/$lane_master.lef
  read_verilog $::env(TOP_NETLIST)
  link_design $design_name
}

# macro places
#
# Every stage works the lanes' and SRAMs' places out of the die, the lane
# outline and the settings, so that pins and macros agree. Lane n sits in
# the row on the south edge, and its SRAM at the lane's outer end in the
# strip above, flush with the north core edge, its pins toward the centre.
proc snap_down {value step} {
  return [expr {floor($value / $step + 1e-9) * $step}]
}

proc snap {value step} {
  return [expr {round($value / $step) * $step}]
}

proc lane_places {} {
  global lane_master lane_step row_height core_margin south_channel
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set master [[ord::get_db] findMaster $lane_master]
  set width [expr {[$master getWidth] / double($dbu)}]
  set die_width [expr {[[$block getDieArea] dx] / double($dbu)}]
  set channel [expr {($die_width - 4 * $width) / 5.0}]
  set y [expr {$core_margin + round(($south_channel - $core_margin) / $row_height) * $row_height}]
  set places {}
  for {set lane 0} {$lane < 4} {incr lane} {
    lappend places [list u_lane$lane [snap [expr {$channel + $lane * ($width + $channel)}] $lane_step] $y]
  }
  return $places
}

proc sram_places {} {
  global sram_master sram_step
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set db [ord::get_db]
  set lane_width [expr {[[$db findMaster $::lane_master] getWidth] / double($dbu)}]
  set sram [$db findMaster $sram_master]
  set width [expr {[$sram getWidth] / double($dbu)}]
  set height [expr {[$sram getHeight] / double($dbu)}]
  set core_top [expr {[[$block getCoreArea] yMax] / double($dbu)}]
  set y [snap_down [expr {$core_top - $height}] $sram_step]
  set srams {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq $sram_master
        && [regexp {g_line\\?\[([0-9])\\?\]} [$inst getName] -> lane]} {
      dict set srams $lane $inst
    }
  }
  set places {}
  foreach item [lane_places] {
    lassign $item name lane_x
    set lane [string index $name end]
    if {$lane < 2} {
      lappend places [list [dict get $srams $lane] [snap_down $lane_x $sram_step] $y MY]
    } else {
      lappend places [list [dict get $srams $lane] \
        [snap_down [expr {$lane_x + $lane_width - $width}] $sram_step] $y R0]
    }
  }
  return $places
}
