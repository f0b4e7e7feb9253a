# Top settings of the 1,100 MHz grade, read after the top's own

# global route
#
# Over an SRAM only M6 runs east to west, and the grade's repair at global
# route left one track of overflow at the west edge of SRAM 2, where nets
# between the derotator and the symbol mapper cross it. M6 gives the router
# all of its tracks.
set sram_free_adjustment 0.0

# clk_test legs
#
# The grade's last legalization moved lane 0's leg from 4.0 ps to 14.4 ps, beyond
# the 10 ps that the lane's shift constraints allow between its clock pins, and
# flat shift hold at FF read -1.4 ps inside lane 0. A leg that ends beyond 5 ps is
# chosen again alone.
set test_leg_limit 5.0

# Routing then moved lane 0's leg from 9.0 ps to 11.0 to 11.3 ps at SS, TT and
# FF on extracted wires (run signoff-004, make measure-test-legs), beyond the
# 10 ps window. A leg that ends beyond 5 ps on the routed top may take its
# buffers in another threshold voltage, on the same outline and wires.
set test_leg_route_limit 5.0

# hold buffers after routing
#
# The top's sign-off and flat timing read a port path's setup against different
# reference pins, and flat timing reads the configuration inputs 66 ps worse. On
# the routed top, cfg_valid to the decoder missed flat setup by 2.5 ps behind four
# hold buffers, with 39 ps of hold to spare at FF. Hold buffers on paths with less
# than 70 ps of setup at SS go where their delay fits in the hold slack at every
# corner with the hold margin.
set hold_trim_setup 70.0
