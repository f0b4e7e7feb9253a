# Top timing repair on the global placement, both modes at the slow corner
set previous_stage 8_scan_stitch
source flow/top/load.tcl
read_constraints

set block [ord::get_db_block]
estimate_parasitics -placement

# The constraints hold scan_en and test_mode by case analysis in both modes,
# and constant nets get neither port buffers nor a buffer tree. The straps
# are freed for buffering and design repair, and held again for timing.
foreach mode {func shift} {
  set_mode $mode
  unset_case_analysis [get_ports {scan_en test_mode}]
}

# scan_en tree size
set_max_fanout $scan_enable_max_fanout [current_design]

# port buffers
#
# Each lane's ADC buffers join its south channel fence, next to their pins.
buffer_ports -inputs -outputs -buffer_cell $port_buffer_cell
set fenced 0
foreach bterm [$block getBTerms] {
  if {![regexp {^(adc|rst_adc)([0-3])_} [$bterm getName] -> kind lane_index]} {
    continue
  }
  set group [$block findGroup south_channel$lane_index]
  foreach iterm [[$bterm getNet] getITerms] {
    set inst [$iterm getInst]
    if {[$inst getGroup] eq "NULL" && ![[$inst getMaster] isBlock]} {
      $group addInst $inst
      incr fenced
    }
  }
}
puts "south channel: $fenced ADC port buffers fenced"

repair_design -slew_margin $slew_margin -cap_margin $cap_margin

set_mode shift
set_case_analysis 1 [get_ports {scan_en test_mode}]
set_mode func
set_case_analysis 0 [get_ports {scan_en test_mode}]

repair_timing -setup -setup_margin $setup_margin
report_design_area

write_stage 9_repair
