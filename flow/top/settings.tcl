# Top layout settings, by stage of the flow

set design_name agung_tcr
set thread_count 4

# libraries, relative to the platform folder
set cell_vts {L R SL}
set tech_lef lef/asap7_tech_1x_201209.lef
set cell_lefs {lef/asap7sc7p5t_28_L_1x_220121a.lef lef/asap7sc7p5t_28_R_1x_220121a.lef lef/asap7sc7p5t_28_SL_1x_220121a.lef}
set macro_lefs {lef/fakeregfile_128x64.lef}
set sram_lib lib/NLDM/fakeregfile_128x64.lib
set dont_use_cells {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4* DFFLQx4* DFFASR* SDFL* ICG* DLL* DHL*}

# floorplan
#
# The die follows from the lane outline in the lane's LEF: four lanes and
# five channels across, twice as wide as high. For the lane's present outline
# of 57.78 x 93.42 um, the row is 4 x 57.78 + 5 x 10 = 281.12 um, or 5,185
# whole sites and a die 281.07 um wide. Half of that is 516 rows, 140.40 um.
# Above the lanes the strip is 140.40 - 0.54 - 5.94 - 93.42 = 40.50 um, and
# an SRAM of 33.6 um hung from the core edge (on the 0.048 um grid) leaves
# 6.86 um under it for the 1.08 + 2.16 um of keep-out. The floorplan stage
# works this out again from the LEF and writes it to reports/floorplan.rpt.
set site_width 0.054
set row_height 0.27
set core_margin 0.54
set aspect_ratio 2.0
set aspect_tolerance 0.01
set lane_master tcr_lane
set lane_channel 10.0
set max_channel 12.0
set south_channel 6.0
set south_channel_tolerance 1.0
set max_utilization 60.0

# macros
#
# Lanes sit on multiples of 0.432 um, the least common step of the sites and
# of the M5 tracks, so their pins stay on the top's tracks. SRAMs sit on the
# M4 and M5 pitch of 0.048 um for the same reason.
set lane_step 0.432
set sram_master fakeregfile_128x64
set sram_step 0.048
set lane_halo 1.08
set sram_halo 2.16
set deskew_width 10.8

# constants
set tie_pins {TIEHIx1_ASAP7_75t_L/H TIELOx1_ASAP7_75t_L/L}

# routing layers
set signal_layers M2-M7
set clock_layers M4-M7
set top_layer M7
set supply_layers {M8 M9}

# pins
set pin_layer_vertical M5
set pin_layer_horizontal M4
set north_pin_pitch 0.384
set side_pin_pitch 0.48
set clock_pin_tolerance 1.0
set clock_mux_max_distance 6.0
set core_mux_width 5.4
set core_mux_height 1.08

# taps
set tap_cell TAPCELL_ASAP7_75t_L
set tap_distance 25

# power grid
#
# M8 and M9 carry the whole block from the bumps. Their straps have the kit's
# greatest width (2.0 um) at the spacing of wide metal (1.0 um), and the rails
# alternate every 3.0 um, so a 16 um bump pad covers two or three straps of
# its own rail wherever it falls. Both patterns are centred on the die. An
# SRAM gets two M7 pairs of its own, in its middle to keep its pin column
# clear. The V6 cut pitch leaves 46 nm between cuts, against the kit's 45 nm.
set rail_width 0.018
set strap_width 0.12
set strap_spacing 0.072
set strap_pitch 5.4
set strap_offset 0.3
set m6_width 0.288
set m6_spacing 0.096
set m6_pitch 5.4
set m6_offset 0.6
set m7_width 0.544
set m7_spacing 0.352
set m7_pitch 10.8
set m7_offset 2.0
set mesh_width 2.0
set mesh_spacing 1.0
set mesh_pitch 6.0
set m8_offset 2.16
set m9_offset 1.995
set sram_strap_width 0.12
set sram_strap_spacing 0.072
set sram_strap_pitch 2.16
set sram_strap_offset 0.5
set sram_m7_spacing 0.096
set sram_m7_pitch 2.7
set sram_m7_offset 2.51
set sram_m7_pairs 2
set m6_m7_cut_pitch 0.078
set m8_m9_cut_pitch 0.114
set m8_resistance 8.4e-3
set m9_resistance 8.9e-3

# placement
set place_density 0.60

# scan
set scan_chains 16
set scan_first_port 32
set lane_chains 8
set scan_max_flops 500
set scan_cell_map {DFFHQNx1 SDFHx1 DFFHQNx2 SDFHx2 DFFHQNx3 SDFHx3}
set lockup_cell DLLx1_ASAP7_75t_L
set scan_out_buffer BUFx2_ASAP7_75t_L
set scan_band_height 5.4
set test_clock clk_test
set strap_ports {test_mode}

# timing repair
set port_buffer_cell BUFx2_ASAP7_75t_L
# Repair keeps 50 ps of setup in hand for the clock tree and the routes to come.
set setup_margin 50
set slew_margin 10
set cap_margin 10
set async_ports {rst_core_n rst_adc0_n rst_adc1_n rst_adc2_n rst_adc3_n}
set scan_enable_max_fanout 80

# A grade of its own may change these settings (TOP_SETTINGS names its file).
if {[info exists ::env(TOP_SETTINGS)] && $::env(TOP_SETTINGS) ne ""} {
  source $::env(TOP_SETTINGS)
}
