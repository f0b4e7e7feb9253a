signoff-007: releases 1.1 to 1.3 with the stale-flag mend, built and signed off again
=====================================================================================

The mends of run eco-002 change the RTL of releases 1.1 to 1.3 and the
top's constraints, so every delivered configuration was built and signed off
again. The build started from an empty folder in a fresh checkout of commit
``9de1cb1`` with ``make -k signoff THREADS=5 SIGNOFF_JOBS=3
SIGNOFF_FLAGS=--record``. Two of the project's scripts failed on that
build, and two commits mended the layouts. The checkout was then moved to
each of them in turn, between runs, and only what each commit changed was
built and run again. The last commit of the layout is ``f276cbc``.

Steps
-----

=========== ============ ==================================================================
commit      time         what ran
=========== ============ ==================================================================
``9de1cb1`` 00:55-01:17  layouts of the four releases; the earlier releases' DEFs equal the
                         sums of ``runs/1.3/earlier-releases.sha1``
``9de1cb1`` 01:17-02:30  the eight whole sign-off runs, three at a time: SIGNOFF PASS on all
``9de1cb1`` 02:30-02:50  project scripts, stopped: on the top of releases 1.0 and 1.1 lane 1's
                         clk_test leg ended 23.5 / 18.0 / 15.0 ps from its core pin at SS /
                         TT / FF (window 10 ps) and flat shift hold at FF read -3.9 ps; on
                         release 1.3's lane clk_adc skew read 99.3 ps at SS (limit 80 ps)
``f69ac02`` 02:53-03:02  clk_test legs bounded at 5 ps on every top: the top of releases 1.0
                         and 1.1 laid out again; every other final DEF as before
``f69ac02`` 03:04-03:31  whole runs of ``agung_tcr`` and ``agung_tcr_eco``: SIGNOFF PASS
``f69ac02`` 03:04-04:26  scripts of releases 1.0 to 1.2, all passed (release 1.3's failed on
                         its clk_adc skew again, as expected)
``f69ac02`` 03:44-04:39  release bars of release 1.1 and of the grade
``f276cbc`` 03:57-04:07  release 1.3's lane with fewer, weaker capture buffers: release 1.3
                         laid out again, at both levels; every other final DEF as before
``f276cbc`` 04:07-04:52  whole runs of ``tcr_lane_low_power`` and ``agung_tcr_low_power``
``f276cbc`` 04:52-05:27  release 1.3's scripts, all passed
``f276cbc`` 04:42-05:33  release bars of release 1.3 and of release 1.0
=========== ============ ==================================================================

Each commit changed only what its step rebuilt: ``f69ac02`` the top flow's
clk_test settings, which the grade and release 1.3 already set to the same
values, and ``f276cbc`` release 1.3's lane settings alone. The whole runs of
the lanes and of the grade's top are those of ``9de1cb1``, on final DEFs,
netlists and constraints that the later steps reproduced byte for byte. The
development build gave the same final DEFs at each commit.

Verdicts
--------

====================== ==================================== ====================================
configuration          whole sign-off                       release bars
====================== ==================================== ====================================
tcr_lane               SIGNOFF PASS, 27 passed              SIGNOFF PASS, 28 passed
tcr_lane_eco           SIGNOFF PASS, 28 passed              SIGNOFF PASS, 29 passed
tcr_lane_1100          SIGNOFF PASS, 28 passed              SIGNOFF PASS, 29 passed
tcr_lane_low_power     SIGNOFF PASS, 28 passed              SIGNOFF PASS, 29 passed
agung_tcr              SIGNOFF PASS, 29 passed              SIGNOFF PASS, 30 passed
agung_tcr_eco          SIGNOFF PASS, 29 passed              SIGNOFF PASS, 30 passed
agung_tcr_1100         SIGNOFF PASS, 30 passed              SIGNOFF PASS, 31 passed
agung_tcr_low_power    SIGNOFF PASS, 30 passed              SIGNOFF PASS, 31 passed
====================== ==================================== ====================================

Final DEFs
----------

==================================== ================ ==========================================
database                             SHA-1, first 12  against signoff-006
==================================== ================ ==========================================
release 1.0 lane                     8b5ee56cd35a     as before
release 1.0 and 1.1 top              3fb9a84323b3     laid out again (SRAM check derate, legs)
release 1.1 lane (ECO)               28476e001fb3     ECO of fault 4 added
grade lane                           c8a6ceb92179     laid out again (patch 05)
grade top                            a3635a6f1268     laid out again
release 1.3 lane                     a5d05fe9661c     laid out again (patch 05, capture clock)
release 1.3 top                      6f33aa7a1956     laid out again
==================================== ================ ==========================================

Main figures
------------

=================================== ================== ================== ==================
figure                              release 1.1        grade              release 1.3
=================================== ================== ================== ==================
lane power at TT, workload          12.67 mW           14.08 mW           10.64 mW (goal
                                                                          11.40)
top's own cells at TT               24.45 mW           27.26 mW           21.30 mW (goal
                                                                          21.7)
setup SS, lane / top                +29.0 / +45.9 ps   +27.4 / +34.7 ps   +16.5 / +17.1 ps
hold FF, lane / top                 +7.0 / +8.8 ps     +6.6 / +9.8 ps     +4.9 / +9.3 ps
flat setup SS / hold FF             +24.7 / +6.5 ps    +21.9 / +6.2 ps    +10.1 / +7.5 ps
hold buffers, lane / top            2.42% / 2.79%      2.82% / 2.41%      2.76% / 2.59%
top's ADC-capture hold buffers      1.44%              0.97%              1.08%
clk_adc insertion / skew, SS        291.8 / 75.4 ps    297.3 / 79.0 ps    290.3 / 69.8 ps
clk_core insertion / skew, SS       329.5 / 59.3 ps    343.3 / 53.2 ps    345.2 / 75.2 ps
clk_test at a lane's two pins       -1.4 to +4.0 ps    -3.4 to +4.1 ps    -3.5 to +3.7 ps
IR drop VSS / VDD                   2.19% / 1.98%      2.39% / 2.19%      2.19% / 2.00%
idle ratio                          3.53%              3.32%              3.20%
SRAM hold slack at FF (55 ps)       16.76 ps           16.95 ps           18.81 ps
mutants, lane / top (default draw)  28 / 29 of 30      28 / 29 of 30      28 / 30 of 30
=================================== ================== ================== ==================

Power, setup and hold of each level are from the whole runs
(``runs/signoff.csv``), the rest from the project's scripts (``runs/1.1``,
``runs/1.2``, ``runs/1.3``) and from ``make sram-checks``. Scan shift
simulation passed 8 of 8 and 52 of 52 chains, and 7 of 7 hand-off views read
back at each level, in every release. The loop latency benches read 13 and
15 cycles on the RTL of each release.

Release 1.3's lane, laid out again from the patched RTL, first had its FIFO
words two tree levels below their word gates, 226.1 ps at SS, against 126.8
ps for the capture flops one buffer behind the ADC gate. Four BUFx4 capture
buffers in place of eight BUFx12 bring the capture flops to 143.3 ps and the
tree, built again, to 213.1 ps, 69.8 ps of skew. The capture hold at SS is
closed by the lane's hold repair as before (its ADC-capture class is 1.57%
of the lane's cells).
