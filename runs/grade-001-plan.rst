grade-001: release 1.1 under the 1,100 MHz grade's constraints
================================================================

Before any layout of the grade, we timed release 1.1's routed lane and top
against the grade's functional constraints (909 ps for clk_core with 27.3 ps of
setup uncertainty, 1,939 ps for each clk_adcN with 58.2 ps) at SS, in both
modes. The databases were rebuilt from the scripts of release 1.1 (commit
``d9a4201``). Each level was timed by sign-off's timing group, through scratch
configurations that point the grade's limits and constraints at release 1.1's
files, and flat across the hierarchy by ``make grade-plan-paths``
(``flow/grade/failing_paths.tcl``), which lists every endpoint below 300 ps of
slack. ``flow/grade/classify_paths.py`` classes the endpoints into
``runs/1.2/plan-classes.csv`` (a generated file).

Verdicts
--------

============================ ================== ================== =========================================
timing at SS                 setup, func        hold (worst, FF)   failing endpoints
============================ ================== ================== =========================================
lane, sign-off               -59.3 ps           +7.0 ps            273 of 6,542
top, sign-off (lane views)   -58.0 ps           +9.0 ps            347 of 10,613, and the lane view's
                                                                   minimum period (-66.3 ps at clk_core)
flat, both modes             -75.0 ps           not timed here     1,857 (func); shift passes (+625.5 ps)
============================ ================== ================== =========================================

Shift mode passes at both levels, since clk_test keeps its 10 ns. The lane
view's minimum period is release 1.1's lane at 909 ps seen from the top, the
same paths as the lane's own misses.

Classes
-------

Flat, by the unit that holds the endpoint. Counts are failing endpoints; the
worst slack is over the endpoints below 300 ps, so a class over 300 ps is
not listed (ADC capture, shift).

========================== ========= ========== ============================================================
class                      failing   worst ps   fix chosen
========================== ========= ========== ============================================================
ports (cfg_valid to the    15        -75.0      Synthesis at 909 ps, then repair at the grade. The path
configuration decoder)                          holds three hold buffers (116 ps at SS) on the input's shared
                                                segment, placed when setup had 91 ps more, and its capture
                                                flop is clocked 61 ps before the mean arrival that the
                                                port budget counts from. The budget itself is the
                                                specification's 500 ps and stays.
top u_derotator            115       -68.7      Synthesis at 909 ps (complex multiply and rounding, 23
                                                stages), SLVT in repair.
top u_phase_est            108       -67.3      As the derotator.
lane u_interp              1,384     -63.5      Synthesis at 909 ps (Farrow multiply-add, 19 stages);
                           (4 lanes)            SLVT in repair.
top u_timing_loop          157       -58.4      Synthesis at 909 ps; SLVT in repair.
lane u_ted                 64        -55.0      Synthesis at 909 ps.
top u_ring_control         12        -43.2      Synthesis at 909 ps.
SRAM pins (deskew to       2         -25.3      Synthesis and repair; the SRAM's typical-only view carries
the ring's read enable)                         a 10% derate that stays.
top-lane boundary          0         +157.6     None. The lane's port budgets stay at half the period
                                                (455 ps each way), which leaves 136.5 ps inside the lane.
synchronizers              0         +288.5     None.
ADC capture, shift         0         over 300   None: the ADC window is given in time and the ADC period
                                                grows by 194 ps.
========================== ========= ========== ============================================================

Every failing class is arithmetic depth inside a unit, 14 to 34 cells deep,
with no long wire and no clock skew beyond the derate's (the capture clock
reads 27 to 45 ps early at SS under the 5% derate, and the reconvergence
credit gives most of it back). Synthesis at release 1.1 met its 1,000 ps by
the estimate with 3 ps to spare, and it trades any spare time for area, so the
first lever is the synthesis target itself: the grade synthesizes at 909 ps
with the high effort (``tools/synth_1100.tcl``). SLVT stays available to
repair within the 28% (release 1.1 used 6.0% in the lane and 15.5% at the
top). Timing-driven placement of the top, useful skew and an RTL stage are
held back, in that order, for classes that the first two leave open.

The lane's own port budgets
---------------------------

At release 1.0 the lane gave the outside half the period at each port. Flat
at the grade, the worst path across the boundary has 157.6 ps to spare (lane to
top), and none from the top into the lane is within 300 ps. With 455 ps
outside, the lane keeps 136.5 ps inside on its worst port path (a FIFO count
to ``lane_blocks``) at release 1.1. Half the period each way therefore stays
the split (``constraints/tcr_lane_1100_func.sdc``), and no boundary path
needs a new share.
