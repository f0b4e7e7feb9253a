# Clock measurement case (ps)
create_clock -name clk_core -period 1000 [get_ports clk_core]
create_clock -name clk_adc -period 2133 [get_ports clk_adc]
set_input_delay -clock clk_adc 150 [get_ports adc_frame]
set_output_delay -clock clk_adc 100 [get_ports data_out]
