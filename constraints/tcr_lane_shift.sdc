# tcr_lane, scan shift mode (ps, fF)

# clk_test
# The top's test muxes put clk_test on both of our clock ports, so one clock has two sources.
create_clock -name clk_test -period 10000 [get_ports {clk_core clk_adc}]
set_clock_uncertainty -setup 300 [get_clocks clk_test]
set_clock_uncertainty -hold 10 [get_clocks clk_test]

# mode straps
# Shift mode holds both test pins high: every chain shifts and every clock gate is open.
set_case_analysis 1 [get_ports test_mode]
set_case_analysis 1 [get_ports scan_en]

# on-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
set_load 2 [all_outputs]

if {[info commands at_mean_arrival] eq ""} {
  source $::env(SIGNOFF_SDC_PROCS)
}

# every data port on clk_test
# The tester and the top's registers shift at 100 MHz, so we give the outside a fifth
# of the period. The minimum of 0 keeps hold at every port.
set test_clock [at_mean_arrival clk_test]
set data_inputs [get_ports {adc_data[*] adc_frame ctl_* lane_enable[*] scan_in[*]}]
set data_outputs [get_ports {smp_* ted_* lane_blocks[*] lane_status[*] scan_out[*]}]
set_input_delay {*}$test_clock -max 2000 $data_inputs
set_input_delay {*}$test_clock -min 0 $data_inputs
set_output_delay {*}$test_clock -max 2000 $data_outputs
set_output_delay {*}$test_clock -min 0 $data_outputs

# asynchronous resets
# Both resets enter first synchronizer stages only, so they keep the functional bound.
set_max_delay 1000 -ignore_clock_latency -from [get_ports {rst_core_n rst_adc_n}]
