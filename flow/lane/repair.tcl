# Lane timing repair on the global placement, both modes at the slow corner
set previous_stage 7_scan_stitch
source flow/lane/load.tcl
read_constraints

set block [ord::get_db_block]
estimate_parasitics -placement

# port buffers
#
# The ADC input buffers join the capture band, which is fenced off from
# every other cell, so that they land next to their capture flops.
buffer_ports -inputs -outputs -buffer_cell $port_buffer_cell
set capture_group [$block findGroup capture_band]
set band_buffers 0
foreach bterm [$block getBTerms] {
  if {![string match adc_* [$bterm getName]]} {
    continue
  }
  foreach iterm [[$bterm getNet] getITerms] {
    set inst [$iterm getInst]
    if {[$inst getGroup] eq "NULL" && ![[$inst getMaster] isSequential]} {
      $capture_group addInst $inst
      incr band_buffers
    }
  }
}
puts "capture band: $band_buffers port buffers added"

# electrical limits, then setup
#
# The scan_en tree comes out of the placer's own buffering, although the
# net is held constant in both modes. The floorplan check fails the lane if
# a scan_en net is left with more loads than the settings allow.
repair_design -slew_margin $slew_margin -cap_margin $cap_margin

repair_timing -setup -setup_margin $setup_margin
report_design_area

write_stage 8_repair
