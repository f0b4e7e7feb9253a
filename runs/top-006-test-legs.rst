top-006: clk_test balanced at the lanes' two clock pins
=======================================================

Flat timing across the hierarchy missed shift-mode hold inside every lane
(-9.8 ps at SS, -23.0 ps at FF, run measure-001), on the synchronizer paths
from the clk_adc side into clk_core registers. Run 007 tried to model the
offset in the lane and failed. This run fixes it at its cause, in the top's
clock structure.

Cause
-----

In shift mode clk_test reaches a lane's clk_core pin through the core mux
and the core tree, and its clk_adc pin through the ADC mux alone. We timed
the routed top of run top-003 with one corner a session and read the clk_test
arrival at both pins (midway between early and late, ps):

======= ============ ============ ============ ============
lane    clk_core FF  clk_adc FF   clk_core SS  clk_adc SS
======= ============ ============ ============ ============
0       152.3        120.4        241.7        194.1
1       151.3        120.1        240.6        193.8
2       149.7        122.3        239.0        193.0
3       150.4        121.0        239.8        190.1
======= ============ ============ ============ ============

So clk_adc came about 30 ps early at FF and 47 ps at SS. The lane's own shift
constraints put the same clk_test on both pins, and the lane's hold repair
left 7.7 ps at FF, so the flat run missed by the difference. The offset grows
with the corner, which is why one fixed source latency (run 007) could not fit
both corners.

Fix
---

The top's clock stage now puts a chain of the core tree's own buffers ahead of
the test input (B1) of each ADC root mux. All four chains grow together one
BUFx6f at a time; after each step the design is legalized and both shift
scenes are timed on placement estimates, and each lane keeps the length that
brings its two pins closest at the worse of SS and FF. The last buffer's size
is then chosen the same way. Legalizing each trial matters: the south channel
is full, and a first version that legalized only at the end saw one chain
moved far enough to leave lane 2 34 ps the other way. The functional path
(A1) is untouched, so clk_adc insertion and ADC capture hold in functional
mode do not change. The chains are reported in ``reports/cts_test_legs.rpt``.

A residual of a few ps stays. The lane's shift constraints now give the
clk_adc pin a clock of its own (``clk_test_adc``, in phase with ``clk_test``)
and add 10 ps of hold and setup uncertainty to every path between the two, in
both directions. That covers a difference of up to 10 ps either way at each
corner without moving any path inside one pin's tree. The sign-off
configuration of the lane gives the second clock clk_test's period and
uncertainty. With the new constraints on the routed lane of run 006d, the
worst crossing path had 9.7 ps at FF and 47 ps at SS, and a rebuilt lane
needed 914 hold buffers (2.42%) against 907.

Result
------

Routed with the new grid of run top-005 (build ``top2`` of that run), the
arrivals at the lane pins differ by (clk_core less clk_adc, ps):

======= ====================== ============ ============
lane    chain                  FF           SS
======= ====================== ============ ============
0       BUFx6f x3              -1.3         -9.3
1       BUFx6f, BUFx8          +2.2         -1.1
2       BUFx6f, BUFx16f        +2.1         +1.2
3       BUFx6f x3              -1.8         -6.2
======= ====================== ============ ============

Every lane is inside the 10 ps window at both corners. The price is hold
at the lanes' ADC data pins in shift mode: those pins are timed against the
clk_adc pin, which now comes 30 to 45 ps later, while the shift budget of
the ADC ports still counts from the mean clk_test arrival. Hold repair at
global route added about 600 buffers there (port class 1,542 against 769 in
top-003), and the top's hold buffers went from 2.27% to 3.22% of the cell
area in a run on the old grid. That run also left one overflow at global
route, in the strip above lane 1, so it was not routed. The run on the new
grid routed with no overflow and 2.64% hold buffers.

The flat timing of the whole hierarchy on the final build is in the
measurement run that follows the clean rebuild.

Exceptions narrowed
-------------------

The same commit narrows the top's functional bound and hold exceptions
between clk_adcN and clk_core from whole clocks to the sixteen scan ports of
the lanes' ADC chains (8n to 8n + 3), which is what their reason names. On
the routed top of run top-003 the sign-off's crossings (7 of 7), slack (36 of
36), exceptions (3 of 3), constrained (19 of 19) and sdc (24 of 24) checks
pass with the narrowed constraints, and no other path between those clocks
appears. Read flat, the synchronizers inside each lane join that lane's
clk_adcN registers to clk_core, so the flat timing script gives them the
lane's own bound and hold exception by naming the clk_adcN registers of each
lane. With that, flat timing of the build above passes in both modes at SS,
TT and FF (hold at least +0.7 ps, in shift mode at FF, on a scan input of
lane 0's ADC chain).
