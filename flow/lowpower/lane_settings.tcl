# Lane settings of the low-power release, read after the lane's own

# clock tree
#
# Release 1.1's trees draw 1.52 mW, 0.63 mW of it inside the buffers, and the
# 24 BUFx24 and 12 BUFx16f of the upper levels drive little wire (0.18 mW of
# switching against 0.21 mW inside them). The tree takes buffers up to BUFx12.
set clock_buffers {BUFx4_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L}
set clock_root_buffer BUFx12_ASAP7_75t_L

# threshold voltages after routing
#
# A path inside the lane has the same slack flat as in the lane alone, since
# both of its ends hang on the lane's own tree. The paths that flat timing
# reads worse (release 1.1: +13.3 ps flat at SS against +29.0 ps in the lane)
# cross the boundary, and their cells keep their threshold voltage. Recovery
# keeps 10 ps of setup at SS on the rest.
set vt_recovery_margin 10

# ADC capture clock
#
# The FIFO words hang two tree levels below their own word gates, so the
# capture flops, one buffer behind the ADC gate, came 99 ps ahead of the
# latest word at SS, over the 80 ps of clk_adc skew. Fewer and weaker capture
# buffers bring them later, which the capture hold at SS can take.
set capture_clusters 4
set capture_buffer BUFx4_ASAP7_75t_L
