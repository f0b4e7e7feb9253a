# Lane layout settings, by stage of the flow

set design_name tcr_lane
set thread_count 4

# libraries, relative to the platform folder
set cell_vts {L R SL}
set tech_lef lef/asap7_tech_1x_201209.lef
set cell_lefs {lef/asap7sc7p5t_28_L_1x_220121a.lef lef/asap7sc7p5t_28_R_1x_220121a.lef lef/asap7sc7p5t_28_SL_1x_220121a.lef}
set dont_use_cells {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4* DFFLQx4* DFFASR* SDFL* SDF*_ASAP7_75t_R ICG* DLL* DHL*}

# outline
#
# We placed the scan-swapped netlist (17,615 cells, 3,267 flops) once in a
# core of 945 sites by 308 rows (4,244 um2) and read 3,040 um2 of cells after
# repair, taps included, which is 71.6%. At 58% that needs 3,040 / 0.58 =
# 5,241 um2. Keeping the lane about 1.63 times as tall as it is wide, since
# data runs from the ADC pins in the south to the top in the north, gives
# 1,050 sites (56.70 um) by 342 rows (92.34 um), 5,236 um2 of core. The die
# adds the margin on each side, 57.78 x 93.42 um. The rerun read 3,062 um2,
# 58.5%.
set site_width 0.054
set row_height 0.27
set core_margin 0.54
set core_sites 1050
set core_rows 342
set target_utilization 58.0
set utilization_tolerance 2.0

# routing layers
#
# M1 carries the cell pins and rails, so signal routing starts on M2.
set signal_layers M2-M5
set clock_layers M4-M5
set top_layer M5

# pins
set south_ports {adc_data adc_frame clk_adc rst_adc_n}
set pin_layer M5
set pin_corner_avoidance 1.08

# capture band and clock gates
set capture_band_rows 8
set capture_max_distance 3.0
set clock_gate_max_distance 2.0

# taps
#
# The kit wants a tap within 30 um along each well. Both row ends get the
# tap cell, and one more tap per row keeps every site within 13 um.
set tap_cell TAPCELL_ASAP7_75t_L
set tap_distance 25

# power grid
set rail_width 0.018
set strap_layer M5
set strap_width 0.12
set strap_spacing 0.072
set strap_pitch 5.4
set strap_offset 0.3

# global placement
set place_density 0.62

# scan
set scan_chains 8
set scan_max_flops 500
set scan_cell_map {DFFHQNx1 SDFHx1 DFFHQNx2 SDFHx2 DFFHQNx3 SDFHx3}
set lockup_cell DLLx1_ASAP7_75t_L
set scan_out_buffer BUFx2_ASAP7_75t_L
set scan_band_height 5.4
set clock_ports {clk_core clk_adc}
set test_clock clk_test
set async_ports {rst_core_n rst_adc_n}
set scan_enable_max_fanout 80

# timing repair
set port_buffer_cell BUFx3_ASAP7_75t_L
set setup_margin 0.0
set slew_margin 10
set cap_margin 10

# A grade of its own may change these settings (LANE_SETTINGS names its file).
if {[info exists ::env(LANE_SETTINGS)] && $::env(LANE_SETTINGS) ne ""} {
  source $::env(LANE_SETTINGS)
}
