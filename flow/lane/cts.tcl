# Lane clock trees, with the ADC capture flops one level behind their gate
set previous_stage 9_detail_place
source flow/lane/load.tcl
source flow/lane/scenes.tcl
set_thread_count $back_end_threads
read_scenes

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set report_dir $build_dir/reports
file mkdir $report_dir

# branch gates
#
# Each gate drives the whole of its branch from the root, so both get the
# strongest plain ICG of the library in place of the synthesized x2.
set gate_master [[ord::get_db] findMaster $clock_gate_cell]
set gates {}
foreach name {u_control/u_core_gate/u_icg u_control/u_adc_gate/u_icg} {
  set gate [$block findInst $name]
  $gate swapMaster $gate_master
  $gate setPlacementStatus PLACED
  lappend gates $gate
}
detailed_placement
foreach gate $gates {
  $gate setPlacementStatus FIRM
}

# capture flops off the ADC branch
#
# The tree builder would put the capture flops at the bottom of the clk_adc
# tree with the FIFO words. We take them off the gate's output while the
# tree is built, and give them their own buffers straight behind the gate
# afterwards. The capture clock then stays early, which the ADC input hold
# at SS needs, because the 110 ps minimum input delay does not grow there.
set adc_gate [$block findInst u_control/u_adc_gate/u_icg]
set adc_branch [[$adc_gate findITerm GCLK] getNet]
set capture_group [$block findGroup capture_band]
set capture_flops {}
foreach inst [$capture_group getInsts] {
  set clock_pin [$inst findITerm CLK]
  if {$clock_pin ne "NULL" && [$clock_pin getNet] eq $adc_branch} {
    $clock_pin disconnect
    lappend capture_flops $inst
  }
}
puts "capture flops taken off [$adc_branch getName]: [llength $capture_flops]"

# trees of both clocks
estimate_parasitics -placement
clock_tree_synthesis -buf_list $clock_buffers -root_buf $clock_root_buffer

# capture buffers
#
# The flops are split by x into clusters of about equal count, and each
# cluster gets a buffer at its centre in the band, driven by the gate.
set sorted [lsort -command {apply {{a b} {
  expr {[lindex [$a getLocation] 0] - [lindex [$b getLocation] 0]}
}}} $capture_flops]
set per_cluster [expr {int(ceil(double([llength $sorted]) / $capture_clusters))}]
set buffer_master [[ord::get_db] findMaster $capture_buffer]
set band_box [lindex [[$block findRegion capture_band] getBoundaries] 0]
set band_y [expr {[$band_box yMin] + 3 * round($row_height * $dbu)}]
for {set cluster 0} {$cluster < $capture_clusters} {incr cluster} {
  set members [lrange $sorted [expr {$cluster * $per_cluster}] [expr {($cluster + 1) * $per_cluster - 1}]]
  if {[llength $members] == 0} {
    continue
  }
  set sum_x 0
  foreach inst $members {
    incr sum_x [lindex [$inst getLocation] 0]
  }
  set centre_x [expr {$sum_x / [llength $members]}]
  set buffer [odb::dbInst_create $block $buffer_master clkbuf_capture_$cluster]
  set net [odb::dbNet_create $block clknet_capture_$cluster]
  $net setSigType CLOCK
  [$buffer findITerm A] connect $adc_branch
  [$buffer findITerm Y] connect $net
  foreach inst $members {
    [$inst findITerm CLK] connect $net
  }
  $buffer setLocation $centre_x $band_y
  $buffer setPlacementStatus PLACED
  $capture_group addInst $buffer
}
global_connect
detailed_placement
check_placement -verbose

estimate_parasitics -placement
report_clock_trees $report_dir cts
report_scene_timing $report_dir cts
report_design_area

write_stage 10_cts
