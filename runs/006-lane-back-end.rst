006: lane clock trees, routing and the first whole sign-off
============================================================

The placed lane of run 005 (17,648 cells, 3,267 flops, 1,050 x 342 sites)
went through the new back-end stages: clock trees, repair at SS and FF in
both modes, global and detailed route, fillers, the GDS and the routed
views. Three things were decided on the way.

Capture clock
-------------

The tree builder puts the 161 capture flops at the bottom of the clk_adc
tree with the FIFO words. We take them off the ADC gate's output while the
tree is built and hang them afterwards on their own buffers, one level behind
the gate. With the synthesized ICGx2 and four BUFx12 for the capture flops the
capture clock came too late at SS, and the ADC input hold missed::

    110.00  110.00 v input external delay
     56.42   85.42 ^ u_control/u_adc_gate/u_icg/GCLK (ICGx2_ASAP7_75t_L)
     57.12  142.55 ^ clkbuf_capture_3/Y (BUFx12_ASAP7_75t_L)
            -31.33   slack (VIOLATED)

Both gates are now ICGx5, and the capture flops get eight buffers of about
20 flops each. A gate is FIRM from the floorplan on, so the wider cell
overlapped a capture flop until the stage legalizes the two gates once after
the swap.

===================================== ================= =================
clk_adc at SS, ideal data             ICGx2, 4 buffers  ICGx5, 8 buffers
===================================== ================= =================
earliest capture flop                 131.8 ps          113.5 ps
mean over all sinks                   197.5 ps          175.4 ps
latest sink                           206.3 ps          183.8 ps
===================================== ================= =================

The ADC input hold at SS is still met only with a hold buffer on some of the
ADC pins (for example ``hold2734`` on ``adc_data[18]``, with 35.9 ps left at
SS after routing). These buffers count as ADC capture below.

Global route
------------

With the platform's layer adjustment of 0.25 the global route ended with one
track of overflow on one M4 gcell edge. At 0.20 it ended at 0 on every
layer, and detailed routing then closed with no violations.

Tree builder options
--------------------

The first routed lane, which the first sign-off run judged, was built with a
skew bound of 40 ps and with gate copies barred. Both are options of our
router only, so we took them out. The ICGs are barred from use anyway, and
no gate was copied. The tree builder's own balance came out better.

================================== ================== ==================
routed, extracted                  skew bound 40 ps   builder defaults
================================== ================== ==================
func setup slack at SS             +28.1 ps           +24.5 ps
func hold slack at FF              +7.0 ps            +7.7 ps
shift hold slack at FF             +7.0 ps            +7.7 ps
clk_adc spread at SS               74.3 ps            69.0 ps
clk_core spread at SS              11.3 ps            10.2 ps
hold buffers (share of cells)      1,051 (2.77%)      907 (2.43%)
================================== ================== ==================

Result
------

Every scene closes with the hold margin of 6 ps. Setup and hold TNS are 0 in
all four scenes at every stage from the tree on.

============================ ========== ========== ========== ==========
stage                        func SS    func FF    shift SS   shift FF
============================ ========== ========== ========== ==========
11_cts_repair setup (ps)     +23.1      +325.4     +882.4     +942.3
11_cts_repair hold (ps)      +12.4      +6.7       +24.7      +6.1
12_global_route setup (ps)   +16.3      +326.3     +887.4     +945.5
12_global_route hold (ps)    +25.4      +7.6       +25.4      +7.6
routed setup (ps)            +24.5      +325.5     +892.5     +947.7
routed hold (ps)             +24.3      +7.7       +24.3      +7.7
============================ ========== ========== ========== ==========

The clock arrivals are taken midway between early and late at each register,
as the port budgets take them. The mean is the lane latency that the top
balances to.

======== ====== ========= ========= ========= =========
clock    corner earliest  mean      latest    spread
======== ====== ========= ========= ========= =========
clk_core SS     159.5 ps  162.9 ps  169.7 ps  10.2 ps
clk_core FF     95.8 ps   99.1 ps   101.7 ps  5.9 ps
clk_adc  SS     108.5 ps  168.9 ps  177.5 ps  69.0 ps
clk_adc  FF     62.2 ps   100.7 ps  107.1 ps  44.8 ps
======== ====== ========= ========= ========= =========

The clk_adc spread is the capture flops against the rest of the tree, and
stays under 80 ps. With the top's test mux (up to 40 ps) the ADC clock
reaches the last lane register within about 220 ps at SS.

Hold buffers after routing, by the class of the path that they serve:

============ ======= ========= ======= ========
class        buffers area um2  share   planned
============ ======= ========= ======= ========
scan         375     32.53     1.04%   3%
port         15      1.27      0.04%   1.5%
ADC capture  354     30.03     0.96%   1%
other        163     12.38     0.39%   1.5%
all          907     76.21     2.43%   under 8%
============ ======= ========= ======= ========

ADC capture is close to its planned share. The class is taken from the ends
of each buffer chain: a scan input pin or scan port first, then an ADC pin or
capture flop as the driver, then any partition port.

Detailed routing needed 7 iterations (2,068 violations at the first) and
ended at 0. The lane has 73,983 fillers, 104,022 um of signal wire and
209,652 vias. Cell area is 3,168 um2, 61% of the core.

What was not checked
--------------------

Our own timing covers SS and FF only. TT, the IR drop and the rule decks come
from the sign-off run. The routed views were checked only for a clock-to-
output that differs by corner (smp_frame 323 ps at SS, 230 ps at TT, 178 ps
at FF for the smallest load). The top has not been placed on them yet.
