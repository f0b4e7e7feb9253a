# Top settings of the low-power release, read after the top's own

# clock tree
#
# The top keeps release 1.1's tree buffers. With buffers up to BUFx12 below the
# root, the registers' clock came 43 ps later at SS while the SRAM clocks, which
# hang on the roots of the delay-line branches, stayed where they were, and the
# hierarchy's clk_core skew read 106.8 ps against 100 ps.

# clk_test legs
#
# The tree and the lanes' pin latency both change in this release, as they did
# in the grade, where lane 0's leg ended at 14.4 ps after the last legalization
# and at 11.3 ps after routing against the lane's 10 ps window. A leg beyond
# 5 ps is chosen again alone, and again by threshold voltage after routing.
set test_leg_limit 5.0
set test_leg_route_limit 5.0

# Lane 0's leg read +26.9 ps with one buffer and -23.0 ps with two at the tree
# stage, and no size of the tree's buffers brought it under 21 ps, which
# routing left at 12.2 to 13.3 ps. Its last buffer is also tried in the smaller
# sizes, whose delay falls between those steps.
set test_leg_sizes {BUFx3_ASAP7_75t_L BUFx4_ASAP7_75t_L BUFx5_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L
  BUFx12_ASAP7_75t_L BUFx16f_ASAP7_75t_L BUFx24_ASAP7_75t_L}

# global route
#
# The first global route of this release overflowed by one track in four
# gcells along the east edge of SRAM 1, where only M6 crosses the macro, as the
# grade's did at SRAM 2. M6 gives the router all of its tracks over the SRAMs.
set sram_free_adjustment 0.0

# With the configuration decoder's four gated clock nets, the next route
# overflowed by one track in the thin row of gcells between SRAM 1's top edge
# and the die's north edge (0.58 um high), where they and the cfg port nets run
# east to west. An adjustment of 0.12 on every signal layer still overflowed
# there, and 0.10 routes with none.
set layer_adjustment 0.10

# threshold voltages after routing
#
# A path inside the top has the same slack flat as at the top alone, since both
# of its ends hang on the top's own tree. The paths that flat timing reads
# worse (release 1.1: +13.3 ps flat at SS against +30.3 ps at the top) cross
# the lanes' boundary, and their cells keep their threshold voltage. Recovery
# keeps 10 ps of setup at SS on the rest.
set vt_recovery_margin 10
