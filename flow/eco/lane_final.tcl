# Lane ECO finish: antenna check, fillers, the final database and DEF
set previous_stage e2_route
source flow/eco/load.tcl
read_db $build_dir/$previous_stage.odb
set report_dir $build_dir/reports

# The kit's technology LEF states no antenna rules, so the check must find nothing.
set antenna_count [check_antennas -report_file $report_dir/final_antennas.rpt]
if {$antenna_count > 0} {
  error "antenna check: $antenna_count nets violate, see $report_dir/final_antennas.rpt"
}

# The start's fillers go back where no new cell stands, so that no other start cell
# moves, and the placer fills the gaps that the new cells left.
set block [ord::get_db_block]
set db [ord::get_db]
set taken {}
set cell_list [open $build_dir/eco_cells.txt]
foreach line [split [read $cell_list] "\n"] {
  if {$line eq "" || [string match "#*" $line]} {
    continue
  }
  set box [[$block findInst [lindex $line 0]] getBBox]
  lappend taken [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}
close $cell_list
set filler_list [open $build_dir/start_fillers.txt]
set restored 0
set dropped 0
foreach line [split [read $filler_list] "\n"] {
  if {$line eq "" || [string match "#*" $line]} {
    continue
  }
  lassign $line name master_name x y orient
  set master [$db findMaster $master_name]
  set x_max [expr {$x + [$master getWidth]}]
  set y_max [expr {$y + [$master getHeight]}]
  set free 1
  foreach box $taken {
    lassign $box left bottom right top
    if {$x < $right && $x_max > $left && $y < $top && $y_max > $bottom} {
      set free 0
      break
    }
  }
  if {$free} {
    set filler [odb::dbInst_create $block $master $name]
    $filler setOrient $orient
    $filler setLocation $x $y
    $filler setPlacementStatus PLACED
    incr restored
  } else {
    incr dropped
  }
}
close $filler_list
puts "ECO fillers: $restored put back, $dropped give way to new cells"
filler_placement $filler_cells
global_connect
check_placement -verbose

# Under the lane's own stage name, so that the lane's timing, view and GDS steps read
# this folder as they read the lane's.
write_stage 14_final
write_db $build_dir/final.odb
write_def $build_dir/final.def
