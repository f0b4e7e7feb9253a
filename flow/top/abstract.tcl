# Top hand-off views: the LEF, or the Liberty view and SPEF of one corner, from one session each
source flow/top/settings.tcl

set platform_dir $::env(PLATFORM_DIR)
set build_dir $::env(TOP_BUILD)
set view $::env(ABSTRACT_VIEW)
set view_dir $::env(ABSTRACT_DIR)
file mkdir $view_dir
if {[info exists ::env(HANDOFF_THREADS)]} {
  set thread_count [expr {min($thread_count, $::env(HANDOFF_THREADS))}]
}
set_thread_count $thread_count
set start [clock milliseconds]

# libraries of the corner alone, the lane's view of that corner and the SRAM
#
# With a second corner loaded, the fast view would take the slow
# clock-to-output. The SRAM has one typical view, which stands in at every
# corner, as in sign-off (with its 10% derate in the constraints).
if {$view ne "lef"} {
  foreach vt {LVT RVT SLVT} {
    foreach group {AO_%s_%s_nldm_211120.lib.gz INVBUF_%s_%s_nldm_220122.lib.gz
                   OA_%s_%s_nldm_211120.lib.gz SIMPLE_%s_%s_nldm_211120.lib.gz
                   SEQ_%s_%s_nldm_220123.lib} {
      read_liberty $platform_dir/lib/NLDM/asap7sc7p5t_[format $group $vt $view]
    }
  }
  read_liberty $::env(TOP_LANE_VIEWS)/${lane_master}_$view.lib
  read_liberty $platform_dir/$sram_lib
}

read_db $build_dir/final.odb

if {$view eq "lef"} {
  write_abstract_lef -bloat_occupied_layers $view_dir/$design_name.lef
  puts [format "abstract %s.lef: %.1f s" $design_name [expr {([clock milliseconds] - $start) / 1000.0}]]
  exit
}

# timing view, from the functional constraints less their set_driving_cell lines
file mkdir $view_dir/abstract
set undriven_sdc $view_dir/abstract/func_undriven_$view.sdc
set constraints [open $::env(TOP_SDC_FUNC)]
set undriven [open $undriven_sdc w]
puts $undriven "# written by flow/top/abstract.tcl from $::env(TOP_SDC_FUNC), without set_driving_cell"
while {[gets $constraints line] >= 0} {
  if {![regexp {^\s*set_driving_cell\M} $line]} {
    puts $undriven $line
  }
}
close $constraints
close $undriven

set ::clock_tree_built 1
read_sdc $undriven_sdc
source $platform_dir/setRC.tcl
set_propagated_clock [all_clocks]

# The kit has one set of extraction rules, so every corner's SPEF holds the
# same wires.
set spef $view_dir/abstract/final_$view.spef
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $spef
read_spef $spef

write_timing_model -library_name ${design_name}_$view -cell_name $design_name \
  $view_dir/${design_name}_$view.lib
puts [format "abstract %s_%s.lib, extracted wires: %.1f s" $design_name $view \
  [expr {([clock milliseconds] - $start) / 1000.0}]]
