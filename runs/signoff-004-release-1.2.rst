signoff-004: release 1.2, the clean rebuild of three releases from one commit
===============================================================================

Every release was rebuilt from an empty build folder in a fresh checkout of
commit ``e606264``, with ``make -k signoff THREADS=5 SIGNOFF_JOBS=3
SIGNOFF_FLAGS=--record``, and nothing else ran on the machine beside it. The
checkout was not moved during the run: every layout stage, sign-off run and
project script of the three releases came from that one commit. Once it had
ended, ``make -k -j 3 release THREADS=5`` ran the release bars of all six
configurations on the build that it left, each into a folder of its own
(``build/release/NAME``). Beside ``make release`` ran the clk_test
measurement below and the short timing sessions that tried it out, which
read the build and wrote only folders of their own.

Verdicts
--------

=================== ==================================== ====================================
configuration       whole sign-off (``make signoff``)    release bars (``make release``)
=================== ==================================== ====================================
tcr_lane            SIGNOFF PASS, 27 passed              SIGNOFF PASS, 28 passed
tcr_lane_eco        SIGNOFF PASS, 28 passed              SIGNOFF PASS, 29 passed
tcr_lane_1100       SIGNOFF PASS, 28 passed              SIGNOFF PASS, 29 passed
agung_tcr           SIGNOFF PASS, 29 passed              SIGNOFF PASS, 30 passed
agung_tcr_eco       SIGNOFF PASS, 29 passed              SIGNOFF PASS, 30 passed
agung_tcr_1100      SIGNOFF PASS, 30 passed (levels on   SIGNOFF PASS, 31 passed
                    the grade's lane)
=================== ==================================== ====================================

``make signoff`` exited 0: every layout, sign-off run and project script of
the three releases passed. ``make release`` exited 0: every release bar
passed, ``record`` included (17 items at each lane, 18 at each top, against
the figures that the whole runs wrote) and ``levels`` at each top on its own
release's lane.

The same build, figure for figure
---------------------------------

Every final DEF came out byte for byte as in the development build of run
grade-002, in the rehearsal of run signoff-003 and, for releases 1.0 and
1.1, in run signoff-002:

==================================== ================
database                             SHA-1, first 12
==================================== ================
release 1.0 lane                     8b5ee56cd35a
release 1.0 and 1.1 top              07961f05ca6a
release 1.1 lane (ECO)               c405fdad5ad7
grade lane                           7f3910e1161b
grade top                            15c798b53644
==================================== ================

The whole runs wrote their figures to ``runs/signoff.csv`` (``--record``), and
the project's scripts wrote their tables to ``runs``, ``runs/1.1`` and
``runs/1.2``. Every one of these files came out byte for byte as committed at
``e606264``, so the checkout was clean after the run. The grade's rows of
``runs/signoff.csv`` and its tables in ``runs/1.2`` had been written by the
development build of run grade-002; this build wrote the same figures, and
they now stand as release 1.2's. Not rewritten by ``make signoff``, and so
still from run signoff-002 and grade-002: ``runs/hold-record-whatif.csv``
(``make hold-record-whatif``, not part of the rebuild) and the grade's plan
tables ``runs/1.2/plan-classes.csv`` and ``runs/1.2/boundary-split.csv``
(``make grade-plan-paths`` and ``make grade-boundary``, which time release
1.1's layouts under the grade's constraints).

Main figures of the grade
-------------------------

=================================== ===================== =====================
figure                              lane (tcr_lane_1100)  top (agung_tcr_1100)
=================================== ===================== =====================
setup slack, func SS                +15.1 ps              +17.0 ps
hold slack, worst (FF)              +5.3 ps               +9.9 ps
cells synthesized                   17,735                32,718
cell area                           3,197.4 um2           6,117.4 um2
hold buffers                        1,025 (2.65%)         2,104 (2.91%)
SLVT share of cells                 13.16%                20.29%
=================================== ===================== =====================

Flat timing across the hierarchy read +2.1 ps of setup at SS and a worst hold
of +3.7 ps (FF, shift); the summed static drop of top and lane was 2.35% on
VSS and 2.13% on VDD; the idle to full-load power ratio was 3.51%; the scan
shift simulations passed 8 of 8 and 52 of 52 chains and the hand-off views 7
of 7 read-backs at each level. These are the figures that the README gives
for the grade.

Found after the build: clk_test at the grade's lane 0
----------------------------------------------------

The README's row for clk_test at a lane's two pins had given the grade the
clock stage's estimate on placed wires, since no project script measured the
legs on a routed top. ``make measure-test-legs`` (``flow/measure/test_legs.tcl``,
added after ``e606264``) now does, and it was run on this build, on every
release. The clk_core pin less the clk_adc pin, midway between early and late
arrival, ps:

======= ======================== ======================== ========================
lane    release 1.0 and 1.1      grade, SS                grade, TT / FF
        (SS / TT / FF)
======= ======================== ======================== ========================
0       +1.1 / +2.6 / +4.0       **+11.3**                **+11.3 / +11.0**
1       -5.9 / -3.1 / -1.2       +5.1                     +5.9 / +5.8
2       -6.8 / -3.7 / -1.6       +5.5                     +4.9 / +4.6
3       +1.8 / +2.2 / +2.7       +4.6                     +5.2 / +5.3
======= ======================== ======================== ========================

Release 1.0's figures equal those in the record of run signoff-001 to
0.1 ps, and release 1.1, whose top is 1.0's, reads the same within 0.1 ps.
The grade's lane 0 is 1.0 to 1.3 ps beyond the 10 ps window that the lane's
shift constraints allow. Its leg was chosen a second time at the clock stage
and read 9.0 ps on placement estimates there (run grade-002, a7); routed, it
reads about 2 ps more. Flat timing across the hierarchy times the real
arrivals at both pins and passes shift hold at every corner; its worst path is
in exactly this place, from lane 0's FIFO write pointer (clk_adc side) into
its synchronizer (clk_core side), with +3.7 ps at FF including the 10 ps hold
uncertainty. No path fails, but the lane's own shift sign-off counts up to
1.3 ps too little on such paths, so the miss stays open in the README. It was
not fixed here, because a fix changes the grade top's layout and so needs a
new build.

The clock stage's report of this build (``reports/cts_test_legs.rpt`` and the
stage's log) shows why lane 0 is the hard one. Grown one BUFx6f at a time,
lane 0's leg read +4.0 ps with one buffer and -37.3 ps with two, on placement
estimates; the last legalization moved the one buffer and left +14.4 ps; the
second choice, alone, tried every clock buffer at every length and kept one
BUFx24 at +9.0 ps, the best it found, still within 10 ps but with little room.
A step of the chain moves the pin by about 40 ps, a size by a few ps, and the
legalizer in the full south channel moves by as much as a size. Routing then
added about 2 ps.

A reading on this build's routed grade top points at the fix. With the top's
database and its SPEF, one corner a session, lane 0's leg buffer
(``clkbuf_test_adc0_0``, BUFx24 LVT) was given each other clock buffer in
place, on the same extracted wires, and the lane's two pins timed again
(clk_core less clk_adc, ps):

=================== ========= ========= =========
leg buffer          SS        TT        FF
=================== ========= ========= =========
BUFx24 LVT (built)  +11.3     +11.3     +11.0
BUFx24 RVT          +3.0      +6.3      +8.0
BUFx2 RVT           -1.7      +5.3      +8.8
BUFx4 LVT           +7.1      not read  +10.2
other LVT sizes     +7.1 to +19.4 at SS, +10.2 to +16.6 at FF
=================== ========= ========= =========

The RVT BUFx24 has the LVT cell's footprint and pins, so swapping it in needs
no new placement or wiring, only new views and GDS, and it brings lane 0
within the window at every corner. This reading changed nothing in the
build, and neither the swap nor the sign-off after it has run. The fix left
for the next build of the grade is that swap as a scripted stage after
routing, judged on extracted wires at each corner in a session of its own,
followed by the grade top's sign-off, its scripts and the release bars.

Time and memory
---------------

=============================================== ================== ==================
phase                                           wall clock         at a time
=============================================== ================== ==================
layouts of the three releases, one after other  23 min             one stage, 5 threads
whole sign-off runs of the three lanes          22 min             3 runs, 5 threads each
whole sign-off runs of the three tops           42 min             3 runs, 5 threads each
project scripts of the three releases           53 min             3 makes, 2 power runs each
``make signoff`` in all                         2 h 21 min
``make release``, six configurations            1 h 21 min         3 runs, 5 threads each
=============================================== ================== ==================

A reading taken while the three top runs went on showed 29 GB of the
machine's 48 GB in use; the largest single process of the build held 8.1 GB
at its peak. Phase times are
from the build's log and the sign-off folders' times, to the minute.

Not run in this build: the top's mutant draws at seeds 1 and 2 (run on the
development builds, ``doc/verification.rst``), and the what-if hold repair
above.
