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
                                                segment, placed when setup had 91 ps more. The top's own
                                                sign-off reads this path at -51.1 ps (its flop within 1 ps
                                                of the mean arrival); flat timing adds the lanes' sinks to
                                                the mean. The budget is the specification's 500 ps and
                                                stays.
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
top-lane boundary          0         +157.6     A new split of the lane's port budgets (below).
synchronizers              0         +288.5     None.
ADC capture, shift         0         over 300   None. The ADC window is given in time, and after its 1.00 ns
                                                maximum the data keeps 939 ps of the 1,939 ps period.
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

The first split gave the outside half the grade's period (455 ps) at every lane
port, as release 1.0 gave half of 1,000 ps. The plan's review found that wrong:
the top's side of a boundary path is physical time (a clock-to-output, a route
across the channel, tree skew and, on some ports, logic), so it does not shrink
with the period. We therefore split the budgets from the flat paths of the
grade's own layout (run grade-002, ``flow/grade/boundary.tcl``). For each lane
port the time that the top uses is the lane's budget plus the lane's slack at
the port minus the flat slack through the lane's pin.

====================== ================== ============================== ===============
ports                  top's side, worst  lane's budget for the outside  lane keeps
====================== ================== ============================== ===============
``ctl_*``,             462 ps             500 ps, as in release 1.1      381.7 ps
``lane_enable``
``smp_*``,             405 ps             500 ps, as in release 1.1      381.7 ps
``lane_blocks``,
``lane_status``
``ted_error``,         561 ps             600 ps                         281.7 ps
``ted_valid``
====================== ================== ============================== ===============

``ted_error`` goes into the top's sum over the four lanes before any register,
so the top takes more of its path. Release 1.1's lane meets the new split
with 91.5 ps to spare at its worst port (``make grade-plan-paths`` after the
change), and the grade's own lane with 121.7 ps on ``ted_error``.

Review
------

The plan was reviewed once, against the requirements and both grades' limits,
for faults at limits, mode changes and budgets. Its findings and their fixes are
rows G5 to G11 of the design review page. In short: the grade had no cases of
its own yet (fixed by the case generator's periods, run grade-002's bench);
the lane's outside budget had been scaled with the period (fixed above); the
power measurements would have read release 1.1's case windows at 1,000 ps
(fixed by the case folder and period that the grade passes to them); the
shift constraints kept a reset bound of 1,000 ps (the grade has its own at
909 ps); the ``cfg_valid`` diagnosis had read the flat mean (restated above);
an added RTL stage would leave neither loop its spare cycle, so the RTL lever
could take only a feed-forward stage; and this record had said that the ADC
period grows.
