signoff-005: release 1.2 again, with the grade's clk_test legs retimed
======================================================================

Run signoff-004 built release 1.2 from commit ``e606264`` and passed every
check of the sign-off command, but the project's later measurement found
clk_test at the grade's lane 0 1.0 to 1.3 ps beyond the 10 ps window of the
lane's shift constraints. Run grade-003 added a stage after the grade top's
routing that retimes the legs on extracted wires
(``flow/top/test_leg_trim.tcl``). This run is the clean rebuild of all three
releases with that stage, and release 1.2 is marked on it.

Every release was rebuilt from an empty build folder in a fresh checkout of
commit ``d7c9979``, with ``make -k signoff THREADS=5 SIGNOFF_JOBS=3
SIGNOFF_FLAGS=--record``, and nothing else ran on the machine beside it. The
checkout was not moved during the run. Once it had ended, ``make -k -j 3
release THREADS=5`` ran the release bars of all six configurations on the
build that it left, each into a folder of its own (``build/release/NAME``),
again with nothing beside it.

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
the three releases passed, ``make measure-test-legs`` on the grade among
them, which had failed on the build of signoff-004. ``make release`` exited 0: every
release bar passed, ``record`` included (17 items at each lane, 18 at each
top, against the figures that the whole runs wrote) and ``levels`` at each
top on its own release's lane.

The same build, figure for figure
---------------------------------

==================================== ================ ==========================================
database                             SHA-1, first 12  as before
==================================== ================ ==========================================
release 1.0 lane                     8b5ee56cd35a     as in signoff-001 to signoff-004
release 1.0 and 1.1 top              07961f05ca6a     as in signoff-001 to signoff-004
release 1.1 lane (ECO)               c405fdad5ad7     as in signoff-002 to signoff-004
grade lane                           7f3910e1161b     as in grade-002 and signoff-004
grade top                            6366e00c8670     as in grade-003; signoff-004's differs in
                                                      the cells of four leg buffers only
==================================== ================ ==========================================

The project's scripts wrote every table of ``runs``, ``runs/1.1`` and
``runs/1.2`` byte for byte as committed at ``d7c9979``; the grade's tables
there had been written by the development build of run grade-003. Of
``runs/signoff.csv`` (``--record``) one figure changed against signoff-004:
the grade top's power, 127.895 to 127.894 mW, since four buffers now have RVT
leakage. Not rewritten by ``make signoff``, and so still from runs
signoff-002 and grade-002: ``runs/hold-record-whatif.csv`` and the grade's
plan tables ``runs/1.2/plan-classes.csv`` and ``runs/1.2/boundary-split.csv``.
After the release bars, ``make picture-1100`` on this build wrote the
README's picture of the grade's top byte for byte as committed, since it
draws no threshold voltage.

clk_test at the lanes' pins
---------------------------

``make measure-test-legs`` on this build (``runs/measure-test-legs.csv``,
``runs/1.1`` and ``runs/1.2``), the clk_core pin less the clk_adc pin, ps:

======= ======================== ======================== ========================
lane    release 1.0 and 1.1      grade, signoff-004       grade, this build
        (SS / TT / FF)           (SS / TT / FF)           (SS / TT / FF)
======= ======================== ======================== ========================
0       +1.1 / +2.6 / +4.0       +11.3 / +11.3 / +11.0    +3.0 / +6.3 / +8.1
1       -5.9 / -3.1 / -1.2       +5.1 / +5.9 / +5.8       -3.4 / +0.5 / +2.5
2       -6.8 / -3.7 / -1.6       +5.5 / +4.9 / +4.6       -1.4 / +1.0 / +2.5
3       +1.8 / +2.2 / +2.7       +4.6 / +5.2 / +5.3       -1.4 / +1.4 / +2.8
======= ======================== ======================== ========================

Release 1.1, whose top is 1.0's, reads the same within 0.1 ps (lane 2, SS:
-6.7). Every lane of every release is within the 10 ps window at SS, TT and
FF.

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
of +5.3 ps (FF, shift; +3.7 ps in signoff-004, at lane 0's FIFO pointer); the
summed static drop of top and lane was 2.35% on VSS and 2.13% on VDD; the idle
to full-load power ratio was 3.51%; the scan shift simulations passed 8 of 8
and 52 of 52 chains and the hand-off views 7 of 7 read-backs at each level.
These are the figures that the README gives for the grade.

Time and memory
---------------

=============================================== ================== ==================
phase                                           wall clock         at a time
=============================================== ================== ==================
layouts of the three releases, one after other  22 min             one stage, 5 threads
whole sign-off runs of the three lanes          20 min             3 runs, 5 threads each
whole sign-off runs of the three tops           37 min             3 runs, 5 threads each
project scripts of the three releases           58 min             3 makes, 2 power runs each
``make signoff`` in all                         2 h 16 min
``make release``, six configurations            1 h 29 min       3 runs, 5 threads each
=============================================== ================== ==================

Phase times are from the build's log and the sign-off folders' times, to the
minute. Memory was not read in this run. ``make ci`` on a clean clone began
in the last minute of ``make release``.

Not run in this build: the top's mutant draws at seeds 1 and 2 (run on the
development builds, ``doc/verification.rst``), and the what-if hold repair.
