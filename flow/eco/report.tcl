# Setup and hold through each ECO cell, at every scene, as a table in the report
# and in the log
proc report_eco_paths {report_dir prefix cells} {
  set out [open $report_dir/${prefix}_eco_paths.rpt w]
  puts $out [format "%-60s %-10s %10s %10s" cell scene "setup ps" "hold ps"]
  set worst_setup 1e9
  set worst_hold 1e9
  foreach name $cells {
    set pins [get_pins -quiet "$name/*" -filter "direction == output"]
    if {[llength $pins] == 0} {
      error "ECO report: no output pin on $name"
    }
    foreach scene [scene_names] {
      set setup [get_property [lindex [find_timing_paths -through $pins -path_delay max -scenes $scene] 0] slack]
      set hold [get_property [lindex [find_timing_paths -through $pins -path_delay min -scenes $scene] 0] slack]
      if {$setup eq "" || $hold eq ""} {
        error "ECO report: no timed path through $name at $scene"
      }
      set worst_setup [expr {min($worst_setup, $setup)}]
      set worst_hold [expr {min($worst_hold, $hold)}]
      puts $out [format "%-60s %-10s %10.1f %10.1f" $name $scene $setup $hold]
    }
  }
  close $out
  puts [format "eco paths %s: worst setup %.1f ps, worst hold %.1f ps through %d cells" \
    $prefix $worst_setup $worst_hold [llength $cells]]
}
