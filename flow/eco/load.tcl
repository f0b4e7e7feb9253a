# Opening of every ECO stage of the lane: the lane's settings and slow libraries
source flow/lane/settings.tcl
source flow/lane/scenes.tcl
source flow/eco/chains.tcl
source flow/eco/report.tcl

set platform_dir $::env(PLATFORM_DIR)
set build_dir $::env(ECO_BUILD)
set_thread_count $back_end_threads
set stage_start [clock milliseconds]

proc write_stage {name} {
  global build_dir stage_start
  write_db $build_dir/$name.odb
  write_def $build_dir/$name.def
  puts [format "stage %s: %.1f s" $name [expr {([clock milliseconds] - $stage_start) / 1000.0}]]
}

set slow_libs [corner_libraries SS]
foreach lib $slow_libs {
  read_liberty $lib
}
