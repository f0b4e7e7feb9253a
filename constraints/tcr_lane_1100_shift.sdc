# tcr_lane, scan shift mode of the 1,100 MHz grade (ps, fF)

# clk_test
# The top's test muxes put clk_test on both of our clock ports. Each port gets a clock of
# its own, in phase with the other, so that paths between them can be given a window.
create_clock -name clk_test -period 10000 [get_ports clk_core]
create_clock -name clk_test_adc -period 10000 [get_ports clk_adc]
set_clock_uncertainty -setup 300 [get_clocks {clk_test clk_test_adc}]
set_clock_uncertainty -hold 10 [get_clocks {clk_test clk_test_adc}]

# The top brings clk_test to our two pins through different trees and balances them
# with a chain of its tree buffers, to within a few ps at every corner. Paths between
# the two pins' trees get 10 ps more either way, so that any difference of up to 10 ps
# at the pins, early or late, is covered at each corner.
set_clock_uncertainty -from [get_clocks clk_test_adc] -to [get_clocks clk_test] -setup 310
set_clock_uncertainty -from [get_clocks clk_test_adc] -to [get_clocks clk_test] -hold 20
set_clock_uncertainty -from [get_clocks clk_test] -to [get_clocks clk_test_adc] -setup 310
set_clock_uncertainty -from [get_clocks clk_test] -to [get_clocks clk_test_adc] -hold 20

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
set_max_delay 909 -ignore_clock_latency -from [get_ports {rst_core_n rst_adc_n}]
