signoff-006: the clean build of all four releases, and release 1.3 marked
=========================================================================

Every release was rebuilt from an empty build folder in a fresh checkout of
commit ``bacd9ce`` with ``make -k signoff THREADS=5 SIGNOFF_JOBS=3
SIGNOFF_FLAGS=--record``. The checkout was not moved during the run. It is
the first clean build of release 1.3 (the low-power release), whose
development build is run power-002.

Two things ran beside it, so its time is not that of the build alone:
``make release-lp THREADS=5``, the release bars of release 1.3's two
configurations, from 14:57 to 16:01 of the build's 12:29 to 16:49, during the
project scripts; and the port comparison of ``tests/lp_equal`` in the
development build, a few minutes of two threads at a time. Once ``make
signoff`` had ended, ``make -k -j 3 release-lane release-top release-eco
release-1100 THREADS=5`` started the release bars of the six earlier
configurations on the same build, each into a folder of its own.

Verdicts
--------

====================== ==================================== ====================================
configuration          whole sign-off (``make signoff``)    release bars
====================== ==================================== ====================================
tcr_lane               SIGNOFF PASS, 27 passed              SIGNOFF PASS, 28 passed
tcr_lane_eco           SIGNOFF PASS, 28 passed              SIGNOFF PASS, 29 passed
tcr_lane_1100          SIGNOFF PASS, 28 passed              SIGNOFF PASS, 29 passed
tcr_lane_low_power     SIGNOFF PASS, 28 passed              SIGNOFF PASS, 29 passed
agung_tcr              SIGNOFF PASS, 29 passed              SIGNOFF PASS, 30 passed
agung_tcr_eco          SIGNOFF PASS, 29 passed              SIGNOFF PASS, 30 passed
agung_tcr_1100         SIGNOFF PASS, 30 passed              SIGNOFF PASS, 31 passed
agung_tcr_low_power    SIGNOFF PASS, 30 passed (levels on   SIGNOFF PASS, 31 passed (record and
                       the low-power lane's run)            levels included)
====================== ==================================== ====================================

``make signoff`` exited 0: every layout, the check of the earlier releases'
final DEFs against signoff-005's sums (``runs/1.3/earlier-releases.sha1``),
every whole sign-off run and every project script of the four releases
passed. The release bars of release 1.3 exited 0 on both levels. Of the six
earlier configurations' bars, which ran three at a time from 16:51 with the
project's CI run beside them, all six read SIGNOFF PASS (``record`` and
``levels`` included), the last at 18:26, and that make exited 0.

The same build, figure for figure
---------------------------------

==================================== ================ ==========================================
database                             SHA-1, first 12  as before
==================================== ================ ==========================================
release 1.0 lane                     8b5ee56cd35a     as in signoff-001 to signoff-005
release 1.0 and 1.1 top              07961f05ca6a     as in signoff-001 to signoff-005
release 1.1 lane (ECO)               c405fdad5ad7     as in signoff-002 to signoff-005
grade lane                           7f3910e1161b     as in signoff-004 and signoff-005
grade top                            6366e00c8670     as in signoff-005
release 1.3 lane                     fb33063e4cec     as in power-002 (attempt l4)
release 1.3 top                      6d5a327ccc09     as in power-002 (attempt t7)
==================================== ================ ==========================================

``runs/signoff.csv`` (``--record``) came out byte for byte as committed, so
every figure of the eight whole runs equals that of signoff-005 for releases
1.0 to 1.2 and that of the development build for release 1.3. The project's
scripts wrote every table of ``runs``, ``runs/1.1``, ``runs/1.2`` and
``runs/1.3`` byte for byte as committed but one: ``runs/1.3/measure-ir.csv``
now has the top's report, which the development build's table lacked, and
sums top and lane to 1.94% on VDD and 2.13% on VSS (under 3%). ``make
picture-lp`` on this build drew ``doc/layout-lp.png`` again; the file
differs from the development build's in its bytes, and the picture now in
the README is this build's.

Main figures of release 1.3
---------------------------

=================================== ======================= =======================
figure                              lane                    top
                                    (tcr_lane_low_power)    (agung_tcr_low_power)
=================================== ======================= =======================
power at TT, workload               10.769 mW (goal 11.40)  own cells 21.416 mW
                                                            (goal 21.7), of 106.753
setup slack, func SS                +16.2 ps                +16.6 ps
hold slack, func / shift (FF)       +6.1 / +6.1 ps          +9.2 / +5.1 ps
cells synthesized                   16,110                  30,366
cell area, utilization              2,867.8 um2, 55.3%      5,732.4 um2, 73.3%
hold buffers                        846 (2.49%)             2,051 (2.84%)
SLVT share of cells                 3.06%                   9.34%
mutants, default draw               28 of 30, 17 of 20      30 of 30, 19 of 20
coverage, lines / branches          100 / 100%              99.2 / 97.5%
=================================== ======================= =======================

The project's scripts on this build (``runs/1.3``) give the figures of
power-002 again: flat setup +0.2 ps at SS and hold +6.9 ps at FF, clk_core
insertion 339.4 ps and hierarchy skew 68.8 ps at SS, clk_adc 304.8 ps and
65.4 ps (lane 3, SS), clk_test at each lane's two pins within -2.4 to +3.7
ps, the block in idle 2.00 mW against release 1.1's 2.68 mW and an idle
ratio of 3.09%, scan shift 8 of 8 and 52 of 52 chains, and 7 of 7 hand-off
views read back at each level.

Time
----

=============================================== ================== ==========================
phase                                           wall clock         at a time
=============================================== ================== ==========================
layouts of the four releases, one after other   39 min             one stage, 5 threads
whole sign-off runs of the four lanes and tops  1 h 40 min         3 runs, 5 threads each
project scripts of the four releases            2 h 0 min          3 makes, with release
                                                                   1.3's bars beside them
                                                                   for 64 min
``make signoff`` in all                         4 h 20 min
``make release-lp`` (release 1.3's two bars)    1 h 4 min          one run, 5 threads
bars of releases 1.0 to 1.2, six                1 h 35 min         3 runs, 5 threads each,
                                                                   CI beside them
=============================================== ================== ==========================

Phase times are from the sign-off folders' and the build log's times, to the
minute. Memory was not read in this run. Against signoff-005 (2 h 16 min for
three releases) the fourth release added 11 minutes of layout, two sign-off
runs and its scripts; the scripts phase took twice as long, in part because
release 1.3's bars ran beside it, and ``make signoff`` came out 20 minutes
over the four hours that it was meant to keep to.

Not run in this build: the top's mutant draws at seeds 1 and 2, and the
what-if hold repair.
