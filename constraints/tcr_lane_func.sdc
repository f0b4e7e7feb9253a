# tcr_lane, functional mode (ps, fF)

# clk_core
create_clock -name clk_core -period 1000 [get_ports clk_core]
set_clock_uncertainty -setup 30 [get_clocks clk_core]
set_clock_uncertainty -hold 10 [get_clocks clk_core]

# clk_adc
create_clock -name clk_adc -period 2133 [get_ports clk_adc]
set_clock_uncertainty -setup 64 [get_clocks clk_adc]
set_clock_uncertainty -hold 10 [get_clocks clk_adc]

# mode straps
# Functional mode holds both test pins low: each gate passes its own clock and no chain shifts.
set_case_analysis 0 [get_ports test_mode]
set_case_analysis 0 [get_ports scan_en]

# on-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# drivers and loads
# Every lane input comes from a register or port buffer of the top, and every output
# goes to a register at the top's side of the pin.
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
set_load 2 [all_outputs]

# Port budgets follow the tree: at_mean_arrival gives the clock alone before clock tree
# synthesis and adds a reference pin after it.
if {[info commands at_mean_arrival] eq ""} {
  source $::env(SIGNOFF_SDC_PROCS)
}

# ADC capture
# The top's ADC pins change 150 ps to 1000 ps after its clk_adcN pin. The minimum here
# takes the clock's way to our pin as 40 ps (the test mux) and the data's as 5 to 30 ps (a
# buffer), so that against our clk_adc pin the data comes 150 + 5 - 40 = 115 ps early at
# the least, and 1000 + 30 ps late plus 20 ps of routing at the most. We take 110 ps and
# 1050 ps. The routed tops deliver a later clock: their part of the clock path, from the
# clk_adcN port through the root mux and the top's buffers to our pin, is 62 to 99 ps at
# SS (release 1.1: the earliest capture sink 117.8 ps from our pin, and 182.2 ps for lanes
# 0 to 2 and 216.4 ps for lane 3 from the top's port), so at our pins the data can come
# only about 55 ps after the clock, not 110. The top closes that difference itself with
# ADC-capture hold buffers on its own side, which its sign-off and the flat timing time.
# This minimum therefore does not describe the window that the top delivers: a lane
# closed again alone against it meets it and leaves that hold to the top.
set adc_inputs [get_ports {adc_data[*] adc_frame}]
set_input_delay -clock clk_adc -max 1050 $adc_inputs
set_input_delay -clock clk_adc -min 110 $adc_inputs

# core ports to the top
# Both sides register at the pin, so the top's half of each path is a clock-to-output, a
# route across the channel and the skew between the two trees (about 250 ps at SS). We give
# the outside half the period. The minimum is a top register's fastest clock-to-output.
set core_clock [at_mean_arrival clk_core]
set core_inputs [get_ports {ctl_* lane_enable[*]}]
set core_outputs [get_ports {smp_* ted_* lane_blocks[*] lane_status[*]}]
set_input_delay {*}$core_clock -max 500 $core_inputs
set_input_delay {*}$core_clock -min 20 $core_inputs
set_output_delay {*}$core_clock -max 500 $core_outputs
set_output_delay {*}$core_clock -min 0 $core_outputs

# scan chain ends
# scan_en holds the chains, so the scan inputs reach no register and the scan outputs
# only follow a functional register. Both keep a small clk_core budget, since no port
# may go untimed, and the chains of ADC registers fall under the crossing bound below.
set_input_delay {*}$core_clock -max 100 [get_ports {scan_in[*]}]
set_input_delay {*}$core_clock -min 0 [get_ports {scan_in[*]}]
set_output_delay {*}$core_clock -max 100 [get_ports {scan_out[*]}]
set_output_delay {*}$core_clock -min 0 [get_ports {scan_out[*]}]

# asynchronous resets
# Both resets enter first synchronizer stages only. One clk_core period bounds the
# route, so a release is seen within one cycle of the synchronizer's own delay.
set_max_delay 1000 -ignore_clock_latency -from [get_ports {rst_core_n rst_adc_n}]

# clock domain crossings
# The Gray write pointer and the ADC side's reset and gate state enter clk_core through
# synchronizers, and the FIFO words are read only at slots that the pointer has passed.
# One clk_core period keeps the pointer bits within a cycle of each other and every word
# settled before the pointer that announces it.
set_max_delay 1000 -ignore_clock_latency -from [get_clocks clk_adc] -to [get_clocks clk_core]
# Hold between unrelated clocks has no meaning, since each synchronizer resolves the first stage.
set_false_path -hold -from [get_clocks clk_adc] -to [get_clocks clk_core]
# The ADC gate enable goes into clk_adc through its synchronizer, with the same bound.
set_max_delay 1000 -ignore_clock_latency -from [get_clocks clk_core] -to [get_clocks clk_adc]
# Hold between unrelated clocks has no meaning, since each synchronizer resolves the first stage.
set_false_path -hold -from [get_clocks clk_core] -to [get_clocks clk_adc]
