# Top scan swap: every flop of the top becomes its scan twin
set previous_stage 1_floorplan
source flow/top/load.tcl
source flow/scan/swap_flops.tcl

set block [ord::get_db_block]
set swapped [swap_scan_flops $block scan_en $scan_cell_map]
puts "scan swap: $swapped flops"

read_constraints
report_design_area
write_stage 2_scan_swap
