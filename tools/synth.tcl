# Synthesis of one level, with the settings that tools.mk puts in the environment

set top $::env(SYNTH_TOP)
set out $::env(SYNTH_OUT)
set_thread_count $::env(SYNTH_THREADS)

# libraries
# The first library sets the units (ps, fF), so the slow LVT cells come first and the
# SRAM view, which is in ns and pF, comes last.
foreach lib $::env(SYNTH_LIBS) {
  read_liberty $lib
}

# barred cells
# The platform's list, and DFFHQx4, which has no scan twin. Flip-flops stay LVT, as the
# plan asks, while the logic may take any of the three flavours.
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* DFF*_ASAP7_75t_R DFF*_ASAP7_75t_SL}

# sources
set files {}
set list [open $::env(SYNTH_FILES)]
while {[gets $list line] >= 0} {
  if {[string trim $line] ne ""} {
    lappend files [string trim $line]
  }
}
close $list

foreach box $::env(SYNTH_BLACKBOX) {
  read_rtl -blackbox $box
}
read_rtl -top $top -include rtl -ignore_assertions {*}$files

# registers
set_reset_inputs $::env(SYNTH_RESETS)

# Every register of the RTL keeps its name and its polarity, constant and equal ones too,
# so that the sign-off comparison with the RTL can pair them.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# hierarchy
# The layout scripts find clock gates, root muxes, synchronizers and SRAMs by instance
# name, so the wrappers keep their borders. Every other module is optimised across its
# borders and keeps its cells, which gives the cell counts by module.
set_keep_hierarchy tcr_clock_gate* tcr_clock_mux* tcr_sync* tcr_reset_sync* tcr_sram_128x64*
set_keep_hierarchy -all -across

# constraints
read_sdc -read_dir [file dirname $::env(SIGNOFF_SDC_PROCS)] $::env(SYNTH_SDC)

# A gate whose enable is tied open would otherwise be swept away with its test enable.
set_dont_touch [get_cells -hierarchical -filter "ref_name =~ ICG*"]

# A grade of its own may add options to the build (SYNTH_SETTINGS names its script).
set synth_options {}
if {[info exists ::env(SYNTH_SETTINGS)] && $::env(SYNTH_SETTINGS) ne ""} {
  source $::env(SYNTH_SETTINGS)
}
synthesize {*}$synth_options -stages $out/stages
report_results
write_netlist $out/synth.v

# cell counts
report_cell_usage > $out/cell_usage.txt

# Each leaf cell counts towards every instance above it, so a unit's line holds its
# kept wrappers too. The Vt flavour is the cell name's last letters. A black box has
# no area here and counts as one cell.
set level_cells 0
set level_area 0.0
set level_registers 0
array set flavour {L 0 R 0 SL 0}
array set instance_cells {}
array set instance_area {}
array set instance_registers {}
foreach cell [get_cells -hierarchical *] {
  set name [get_full_name $cell]
  set master [get_property $cell ref_name]
  set area [get_property $cell area]
  if {$area eq ""} {
    set area 0.0
  }
  set register [string match DFF* $master]
  incr level_cells
  set level_area [expr {$level_area + $area}]
  incr level_registers $register
  if {[regexp {_ASAP7_75t_(L|R|SL)$} $master -> vt]} {
    incr flavour($vt)
  }
  set path {}
  foreach part [lrange [split $name /] 0 end-1] {
    lappend path $part
    set key [join $path /]
    if {![info exists instance_cells($key)]} {
      set instance_cells($key) 0
      set instance_area($key) 0.0
      set instance_registers($key) 0
    }
    incr instance_cells($key)
    set instance_area($key) [expr {$instance_area($key) + $area}]
    incr instance_registers($key) $register
  }
}

set report [open $out/cells.txt w]
puts $report "level $top: $level_cells cells, $level_registers registers, [format %.1f $level_area] um2"
set known [expr {max(1, $flavour(L) + $flavour(R) + $flavour(SL))}]
puts $report [format "flavours: LVT %.1f%%, RVT %.1f%%, SLVT %.1f%%" \
  [expr {100.0 * $flavour(L) / $known}] [expr {100.0 * $flavour(R) / $known}] [expr {100.0 * $flavour(SL) / $known}]]
set own $level_cells
foreach key [array names instance_cells] {
  if {[string first / $key] < 0} {
    incr own -$instance_cells($key)
  }
}
puts $report "cells of $top outside any instance: $own"
puts $report ""
puts $report [format "%-48s %8s %10s %10s" instance cells registers um2]
foreach key [lsort [array names instance_cells]] {
  puts $report [format "%-48s %8d %10d %10.1f" $key $instance_cells($key) $instance_registers($key) $instance_area($key)]
}
close $report

set report [open $out/cells.txt]
puts [read $report]
close $report
