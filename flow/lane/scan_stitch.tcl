# Lane scan chains, stitched by location after the first placement
set previous_stage 6_global_place
source flow/lane/load.tcl
source flow/scan/stitch_chains.tcl

set block [ord::get_db_block]
stitch_scan_chains $block [dict create \
  chains $scan_chains \
  max_flops $scan_max_flops \
  band_height $scan_band_height \
  lockup_cell $lockup_cell \
  output_buffer $scan_out_buffer \
  scan_in scan_in \
  scan_out scan_out \
  clock_ports $clock_ports \
  test_clock $test_clock \
  async_ports $async_ports \
  chain_file $build_dir/chains.txt]

write_stage 7_scan_stitch
