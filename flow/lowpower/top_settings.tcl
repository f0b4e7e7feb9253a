# Top settings of the low-power release, read after the top's own

# clock tree
#
# Release 1.1's top trees draw 3.17 mW, 1.19 mW of it inside the buffers, and
# the 65 BUFx16f and 20 BUFx24 draw 1.72 mW between them. The tree takes
# buffers up to BUFx12 below its root.
set clock_buffers {BUFx4_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L}

# clk_test legs
#
# The tree and the lanes' pin latency both change in this release, as they did
# in the grade, where lane 0's leg ended at 14.4 ps after the last legalization
# and at 11.3 ps after routing against the lane's 10 ps window. A leg beyond
# 5 ps is chosen again alone, and again by threshold voltage after routing.
set test_leg_limit 5.0
set test_leg_route_limit 5.0

# global route
#
# The first global route of this release overflowed by one track in four
# gcells along the east edge of SRAM 1, where only M6 crosses the macro, as the
# grade's did at SRAM 2. M6 gives the router all of its tracks over the SRAMs.
set sram_free_adjustment 0.0

# threshold voltages after routing
#
# A path inside the top has the same slack flat as at the top alone, since both
# of its ends hang on the top's own tree. The paths that flat timing reads
# worse (release 1.1: +13.3 ps flat at SS against +30.3 ps at the top) cross
# the lanes' boundary, and their cells keep their threshold voltage. Recovery
# keeps 10 ps of setup at SS on the rest.
set vt_recovery_margin 10
