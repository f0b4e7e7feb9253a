# Lane abstract: the LEF, or the Liberty view of one corner, from one session each
source flow/lane/settings.tcl

set platform_dir $::env(PLATFORM_DIR)
set build_dir $::env(LANE_BUILD)
set source_stage $::env(ABSTRACT_STAGE)
set view $::env(ABSTRACT_VIEW)
set view_dir $build_dir
if {[info exists ::env(ABSTRACT_DIR)]} {
  set view_dir $::env(ABSTRACT_DIR)
}
file mkdir $view_dir
set_thread_count $thread_count
set start [clock milliseconds]

# Every flavour is read, since repair and hold fixing may use any of them.
# Only the first date of each library is taken, because the kit ships a
# second RVT FF file of the simple cells.
if {$view ne "lef"} {
  set corner_libs {}
  foreach vt {LVT RVT SLVT} {
    foreach group {AO_%s_%s_nldm_211120.lib.gz INVBUF_%s_%s_nldm_220122.lib.gz
                   OA_%s_%s_nldm_211120.lib.gz SIMPLE_%s_%s_nldm_211120.lib.gz
                   SEQ_%s_%s_nldm_220123.lib} {
      lappend corner_libs $platform_dir/lib/NLDM/asap7sc7p5t_[format $group $vt $view]
    }
  }
  foreach lib $corner_libs {
    read_liberty $lib
  }
}

read_db $build_dir/$source_stage.odb

# outline, pins and blockages
if {$view eq "lef"} {
  write_abstract_lef -bloat_occupied_layers $view_dir/$design_name.lef
  puts [format "abstract %s.lef from %s: %.1f s" $design_name $source_stage \
    [expr {([clock milliseconds] - $start) / 1000.0}]]
  exit
}

# timing view
#
# The view is written from the functional constraints less their
# set_driving_cell lines. A driving cell on the clock port would be counted
# into every arc of the view, and the top already drives the pins itself.
file mkdir $view_dir/abstract
set undriven_sdc $view_dir/abstract/func_undriven_$view.sdc
set constraints [open $::env(LANE_SDC_FUNC)]
set undriven [open $undriven_sdc w]
puts $undriven "# written by flow/lane/abstract.tcl from $::env(LANE_SDC_FUNC), without set_driving_cell"
while {[gets $constraints line] >= 0} {
  if {![regexp {^\s*set_driving_cell\M} $line]} {
    puts $undriven $line
  }
}
close $constraints
close $undriven

# Before the clock tree the clock nets are single unbuffered nets, whose
# propagated latency would mean nothing, so the view keeps ideal clocks
# until the tree builder's buffers are in.
set tree_built [expr {[llength [get_cells -quiet clkbuf_*]] > 0}]
if {$tree_built} {
  set ::clock_tree_built 1
}
read_sdc $undriven_sdc
source $platform_dir/setRC.tcl
if {$tree_built} {
  set_propagated_clock [all_clocks]
  set clocks propagated
} else {
  set clocks ideal
}

# A routed lane is timed on extracted wires, a placed one on estimates.
set routed 0
foreach net [[ord::get_db_block] getNets] {
  if {[$net getWire] ne "NULL"} {
    set routed 1
    break
  }
}
if {$routed} {
  extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
  write_spef $view_dir/abstract/final_$view.spef
  read_spef $view_dir/abstract/final_$view.spef
  set wires extracted
} else {
  estimate_parasitics -placement
  set wires estimated
}

write_timing_model -library_name ${design_name}_$view -cell_name $design_name \
  $view_dir/${design_name}_$view.lib
puts [format "abstract %s_%s.lib from %s, %s clocks, %s wires: %.1f s" $design_name $view $source_stage \
  $clocks $wires [expr {([clock milliseconds] - $start) / 1000.0}]]
