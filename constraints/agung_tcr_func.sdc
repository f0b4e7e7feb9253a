# agung_tcr, functional mode (ps, fF)

# clk_core
create_clock -name clk_core -period 1000 [get_ports clk_core]
set_clock_uncertainty -setup 30 [get_clocks clk_core]
set_clock_uncertainty -hold 10 [get_clocks clk_core]

# clk_adc0 to clk_adc3
foreach lane {0 1 2 3} {
  create_clock -name clk_adc$lane -period 2133 [get_ports clk_adc$lane]
  set_clock_uncertainty -setup 64 [get_clocks clk_adc$lane]
  set_clock_uncertainty -hold 10 [get_clocks clk_adc$lane]
}

# mode straps
# Functional mode holds both test pins low: each root mux passes its own clock, every
# gate follows its enable and no chain shifts.
set_case_analysis 0 [get_ports test_mode]
set_case_analysis 0 [get_ports scan_en]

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
# The equalizer abuts the north edge, and the configuration master and the ADC receivers
# sit next to their pins, so a mid-size buffer drives every input and each output sees a
# short route and one input pin.
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
set_load 4 [all_outputs]

# Port budgets follow the tree: at_mean_arrival gives the clock alone before clock tree
# synthesis and adds a reference pin after it.
if {[info commands at_mean_arrival] eq ""} {
  source $::env(SIGNOFF_SDC_PROCS)
}

# ADC lanes
# Each lane's words are timed against the pin of its forwarded clock, not the tree.
foreach lane {0 1 2 3} {
  set adc_inputs [get_ports [list adc${lane}_data[*] adc${lane}_frame]]
  set_input_delay -clock clk_adc$lane -max 1000 $adc_inputs
  set_input_delay -clock clk_adc$lane -min 150 $adc_inputs
}

# configuration and status streams
set core_clock [at_mean_arrival clk_core]
set stream_inputs [get_ports {cfg_valid cfg_data[*] sts_ready}]
set stream_outputs [get_ports {cfg_ready sts_valid sts_data[*]}]
set_input_delay {*}$core_clock -max 500 $stream_inputs
set_input_delay {*}$core_clock -min 0 $stream_inputs
set_output_delay {*}$core_clock -max 500 $stream_outputs
set_output_delay {*}$core_clock -min 0 $stream_outputs

# equalizer
set_output_delay {*}$core_clock -max 350 [get_ports {eq_valid eq_data[*]}]
set_output_delay {*}$core_clock -min 0 [get_ports {eq_valid eq_data[*]}]

# scan chain ends
# scan_en holds the chains, so the scan inputs reach no register and the scan outputs
# only follow a functional register. Both keep a small clk_core budget, since no port
# may go untimed, and the chains of ADC registers fall under the crossing bound below.
set_input_delay {*}$core_clock -max 100 [get_ports {scan_in[*]}]
set_input_delay {*}$core_clock -min 0 [get_ports {scan_in[*]}]
set_output_delay {*}$core_clock -max 100 [get_ports {scan_out[*]}]
set_output_delay {*}$core_clock -min 0 [get_ports {scan_out[*]}]

# asynchronous resets
# rst_core_n enters the top's synchronizers and every lane, and rst_adcN_n only lane N,
# which synchronizes it. One clk_core period bounds each route.
set_max_delay 1000 -ignore_clock_latency -from [get_ports {rst_core_n rst_adc*_n}]

# lane chains of ADC registers
# Lane n's chains 0 to 3 hold its clk_adc registers, and they end on the scan
# ports 8n to 8n + 3. Those ports are the only paths between clk_adcN and clk_core
# at this level, so the bound and the hold exceptions name them and nothing else.
set adc_chain_inputs [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[8] scan_in[9] scan_in[10] scan_in[11]
  scan_in[16] scan_in[17] scan_in[18] scan_in[19] scan_in[24] scan_in[25] scan_in[26] scan_in[27]}]
set adc_chain_outputs [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[8] scan_out[9] scan_out[10] scan_out[11]
  scan_out[16] scan_out[17] scan_out[18] scan_out[19] scan_out[24] scan_out[25] scan_out[26] scan_out[27]}]

# A chain's scan output follows the last clk_adcN register of its chain. It gets
# the lanes' own crossing bound of one clk_core period.
set_max_delay 1000 -ignore_clock_latency -from [get_clocks clk_adc*] -to $adc_chain_outputs
# Hold between unrelated clocks has no meaning on a scan output in functional mode.
set_false_path -hold -from [get_clocks clk_adc*] -to $adc_chain_outputs

# A chain's scan input reaches clk_adcN registers only through scan flops' SI pins,
# which scan_en holds off in this mode, and gets the same bound the other way.
set_max_delay 1000 -ignore_clock_latency -from $adc_chain_inputs -to [get_clocks clk_adc*]
# Hold between unrelated clocks has no meaning on a scan input in functional mode.
set_false_path -hold -from $adc_chain_inputs -to [get_clocks clk_adc*]
