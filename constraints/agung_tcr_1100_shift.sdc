# agung_tcr, scan shift mode of the 1,100 MHz grade (ps, fF)

# clk_test
# test_mode turns every root mux to clk_test, so this one clock reaches the top's
# registers, the SRAMs and both clock ports of every lane.
create_clock -name clk_test -period 10000 [get_ports clk_test]
set_clock_uncertainty -setup 300 [get_clocks clk_test]
set_clock_uncertainty -hold 10 [get_clocks clk_test]

# mode straps
# Shift mode holds both test pins high: every root takes clk_test, every chain shifts
# and every clock gate is open.
set_case_analysis 1 [get_ports test_mode]
set_case_analysis 1 [get_ports scan_en]

# on-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# The SRAM has a typical view only, so it gets twice the margin: its delays are derated
# by 10% early and late, and its setup and hold checks (50 ps in the view) by 10% up, to
# 55 ps. A check is scaled by -cell_check alone, and a factor below 1 would shrink it.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeregfile_128x64]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeregfile_128x64]
set_timing_derate -early 1.10 -cell_check [get_lib_cells */fakeregfile_128x64]
set_timing_derate -late 1.10 -cell_check [get_lib_cells */fakeregfile_128x64]

# drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
set_load 4 [all_outputs]

if {[info commands at_mean_arrival] eq ""} {
  source $::env(SIGNOFF_SDC_PROCS)
}

# every data port on clk_test
# The tester shifts at 100 MHz, so we give the outside a fifth of the period. The
# minimum of 0 keeps hold at every port.
set test_clock [at_mean_arrival clk_test]
set data_inputs [get_ports {adc*_data[*] adc*_frame cfg_valid cfg_data[*] sts_ready scan_in[*]}]
set data_outputs [get_ports {eq_valid eq_data[*] cfg_ready sts_valid sts_data[*] scan_out[*]}]
set_input_delay {*}$test_clock -max 2000 $data_inputs
set_input_delay {*}$test_clock -min 0 $data_inputs
set_output_delay {*}$test_clock -max 2000 $data_outputs
set_output_delay {*}$test_clock -min 0 $data_outputs

# asynchronous resets
# The resets enter first synchronizer stages only, so they keep the functional bound.
set_max_delay 909 -ignore_clock_latency -from [get_ports {rst_core_n rst_adc*_n}]
