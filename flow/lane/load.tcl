# Opening of every lane stage: settings, libraries, the previous stage, constraints
source flow/lane/settings.tcl

set platform_dir $::env(PLATFORM_DIR)
set build_dir $::env(LANE_BUILD)
set_thread_count $thread_count
set stage_start [clock milliseconds]

proc write_stage {name} {
  global build_dir stage_start
  write_db $build_dir/$name.odb
  write_def $build_dir/$name.def
  puts [format "stage %s: %.1f s" $name [expr {([clock milliseconds] - $stage_start) / 1000.0}]]
}

proc read_constraints {} {
  global platform_dir dont_use_cells
  global slow_libs
  read_sdc -mode func $::env(LANE_SDC_FUNC)
  read_sdc -mode shift $::env(LANE_SDC_SHIFT)
  define_scene func_slow -mode func -liberty $slow_libs
  define_scene shift_slow -mode shift -liberty $slow_libs
  set_mode func
  source $platform_dir/setRC.tcl
  set_dont_use $dont_use_cells
}

# slow corner only
set slow_libs {}
foreach vt $cell_vts {
  foreach lib [lsort [glob $platform_dir/lib/NLDM/asap7sc7p5t_*_${vt}VT_SS_nldm_2*.lib*]] {
    read_liberty $lib
    lappend slow_libs $lib
  }
}

if {[info exists previous_stage]} {
  read_db $build_dir/$previous_stage.odb
} else {
  read_lef $platform_dir/$tech_lef
  foreach lef $cell_lefs {
    read_lef $platform_dir/$lef
  }
  read_verilog $::env(LANE_NETLIST)
  link_design $design_name
}
