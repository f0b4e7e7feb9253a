signoff-002: the clean rebuild of releases 1.0 and 1.1
=======================================================

Both releases were rebuilt from an empty build folder in a fresh checkout of
commit ``28e4699``, with ``make -j 2 -k signoff SIGNOFF_FLAGS=--record`` and
``THREADS=6``. The checkout was moved forward three times while the run went
on, each time before the step that a commit changed, and each change was to a
script that the run had not yet reached: ``13c7aed`` (the power runs'
configuration name), ``310345f`` (the 1.1 configurations take their names
from their files) and ``878ae08`` (the 1.1 scripts' make gets every exported
path). Later commits change documents, records and the CI script only. The layout stages of
both levels ran once, from synthesis on, and the ECO stages once on the
routed lane that they left.

Verdicts
--------

=============== ==================================================== ==============================================
configuration   whole sign-off (``make signoff``)                    release bars (``make release``)
=============== ==================================================== ==============================================
tcr_lane        SIGNOFF PASS, 27 passed                              SIGNOFF PASS, 28 passed (record included)
agung_tcr       SIGNOFF PASS, 29 passed (levels included)            SIGNOFF PASS, 30 passed
tcr_lane_eco    SIGNOFF PASS, 28 passed (frozen, equiv and goals     SIGNOFF PASS, 29 passed
                included)
agung_tcr_eco   SIGNOFF PASS, 29 passed (levels on the ECO lane)     SIGNOFF PASS, 30 passed (levels and record included)
=============== ==================================================== ==============================================

Each release run went into a folder of its own (``build/release/NAME``), so
that the tops' levels checks read the lanes' whole runs. The whole runs wrote
their figures to ``runs/signoff.csv`` (``--record``), which ``record`` then
compared in the release runs.

Main figures
------------

Release 1.0 came out as in run signoff-001, figure for figure. Release 1.1
differs from it only where the ECO's cells are:

=================================== ================== ================== ==================
figure                              lane 1.0           lane 1.1           top 1.0 and 1.1
=================================== ================== ================== ==================
setup slack, func SS                +29.0 ps           +29.0 ps           +30.3 ps
hold slack, worst (FF)              +7.0 ps            +7.0 ps            +9.0 ps
cells synthesized                   17,648             17,739 (patched)   32,584
cell area                           3,138.5 um2        3,141.0 um2        6,127.6 um2
power at the workload               12.66 mW           12.67 mW           117.2 / 117.3 mW
static drop, VSS / VDD              0.217% / 0.208%    0.216% / 0.208%    1.977% / 1.776%
mutants, default draw               28 of 30           28 of 30           29 of 30
coverage, lines / branches          100% / 100%        100% / 100%        99.2% / 97.7%, 97.8%
=================================== ================== ================== ==================

The 1.1 lane is synthesized from the patched RTL only for the equivalence
proof. Its layout is the 1.0 lane plus the ECO's 24 cells.

Project scripts
---------------

The project's scripts ran on each release after its sign-off, those of 1.1
through ``make eco-scripts`` with their tables in ``runs/1.1``:

======================== ================================ ================================
script                   release 1.0                      release 1.1
======================== ================================ ================================
measure-clocks           every limit met                  every limit met (clk_core
                                                          322.8 ps, skew 64.4 ps at SS)
measure-hold             2.42% / 2.96%                    2.42% / 2.96%
measure-vt               SLVT 6.0% / 15.5%, placed lane   the same
                         58.35%
measure-ir               VSS 2.19%, VDD 1.98% summed      VSS 2.19%, VDD 1.98% summed
flat timing              func SS +13.3 ps, worst hold     func SS +13.3 ps, worst hold
                         +5.9 ps (FF, shift)              +6.1 ps (FF, shift)
measure-power            6.97% idle to full load          3.56% idle to full load
scan-sim-lane, -top      8 of 8 and 52 of 52              8 of 8 and 52 of 52 (chain 3 of the lane with 368 flops)
handoff                  7 of 7 read-backs at each level  7 of 7 read-backs at each level
hold-record              no endpoint fails after routing  no endpoint fails after routing;
                                                          lane +24.2 / +13.2 / +7.1 ps and
                                                          flat +6.1 ps worst at FF
======================== ================================ ================================

``make signoff`` exited 0 after 3 hours 16 minutes, with both releases'
sign-off runs and scripts passing. The release bars ran afterwards, side by
side with the end of the build, into ``build/release``.

Not run in this build: the top's mutant draws at seeds 1 and 2 on release 1.1
(run on the development build, ``doc/verification.rst``).
