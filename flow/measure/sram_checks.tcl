# The SRAM's setup and hold checks on the routed top, one corner a session
#
# Reports the worst functional path into the SRAM inputs at the corner given
# in SRAM_CHECK_CORNER (SS for setup, FF for hold), on the extracted wires, and
# prints the library check time of that path, which the constraints derate.
source flow/top/settings.tcl
source flow/top/scenes.tcl
set corner $::env(SRAM_CHECK_CORNER)
set platform_dir $::env(PLATFORM_DIR)
set build_dir $::env(TOP_BUILD)
set lane_views $::env(TOP_LANE_VIEWS)
set out_dir $::env(SRAM_CHECK_DIR)
file mkdir $out_dir

set libs [corner_libraries $corner]
lappend libs $lane_views/${lane_master}_$corner.lib $platform_dir/$sram_lib
foreach lib $libs {
  read_liberty $lib
}
read_db $build_dir/16_fill.odb
set ::clock_tree_built 1
read_sdc -mode func $::env(TOP_SDC_FUNC)
define_scene func_$corner -mode func -liberty $libs
set_mode func
set_propagated_clock [all_clocks]
source $platform_dir/setRC.tcl
read_spef -corner func_$corner $build_dir/final.spef

set sram_inputs [get_pins -of_objects [get_cells -hierarchical -filter "ref_name == fakeregfile_128x64"] \
  -filter "direction == input"]
if {[llength $sram_inputs] == 0} {
  error "sram checks: no SRAM input pins"
}
set kind [expr {$corner eq "FF" ? "min" : "max"}]
set report $out_dir/sram_${corner}_$kind.rpt
report_checks -path_delay $kind -to $sram_inputs -scenes func_$corner -fields {slew} > $report

# the report is in ps, as the first library read
set check ""
set slack ""
set in [open $report]
foreach line [split [read $in] "\n"] {
  if {[regexp {^\s*(-?[0-9.]+)\s+(-?[0-9.]+)\s+library (setup|hold) time} $line -> delay arrival type]} {
    set check [format "%s %.2f" $type [expr {abs($delay)}]]
  }
  regexp {^\s*(-?[0-9.]+)\s+slack} $line -> slack
}
close $in
if {$check eq "" || $slack eq ""} {
  error "sram checks: no library check time or slack in $report"
}
puts "sram check $corner: worst $kind path into the SRAM, library [lindex $check 0] time [lindex $check 1] ps, slack $slack ps"
