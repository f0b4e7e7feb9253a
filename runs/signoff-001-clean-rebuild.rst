signoff-001: the clean rebuild and whole sign-off of both levels
================================================================

Both levels were rebuilt from an empty build folder in a fresh checkout, with
``make -j 2 -k signoff SIGNOFF_FLAGS=--record`` and ``THREADS=6``. The run
started at commit ``fd55c37`` and stopped at the top's global route, which
left one track of overflow in the gcells at SRAM 1's west edge::

    route: overflow after the first route 1, after repair 1
    Error: detail_route.tcl, 13 detail route: the global route overflows

The lane's whole sign-off of that pass read SIGNOFF PASS. Commit ``f975fc2``
gives M6 an adjustment of 0.05 at the top's global route (M6 carries every
horizontal route over an SRAM, whose macro blocks M1 to M4). The checkout was
moved to that commit and the same command run again, with the lane's sign-off
held back by ``-o signoff-lane``. The layout stages follow their inputs'
checksums, so the lane's databases and views stood as built and the top was
redone from its clock stage, whose settings file had changed. The lane's
sign-off ran again anyway, because ``-o`` does not pass to the sub-make, and
read SIGNOFF PASS once more on the same GDS. Every figure below is from the
second pass, whose layout is that of commit ``f975fc2``.

Verdicts
--------

=========== ================================================================
level       whole sign-off
=========== ================================================================
tcr_lane    SIGNOFF PASS: 27 passed; not applicable: frozen, macros,
            antenna, rebuilt, levels, faults, record
agung_tcr   SIGNOFF PASS: 29 passed; not applicable: frozen, antenna,
            rebuilt, faults, record
=========== ================================================================

``record`` is not applicable because the runs wrote their figures to
``runs/signoff.csv``, which this commit carries.

``make release`` then ran the release bars on the same build, each level
into a folder of its own:

=========== ================================================================
level       release run
=========== ================================================================
tcr_lane    SIGNOFF PASS: 28 passed (record 17 of 17); not applicable:
            frozen, macros, antenna, rebuilt, levels, faults
agung_tcr   SIGNOFF PASS: 30 passed (levels, record 18 of 18); not
            applicable: frozen, antenna, rebuilt, faults
=========== ================================================================

Main figures
------------

=================================== ================ ================
figure                              lane             top
=================================== ================ ================
setup slack, func SS                +29.0 ps         +30.3 ps
hold slack, worst (FF)              +7.0 ps          +9.0 ps (shift)
hold buffers, share of cell area    914, 2.42%       2,198, 2.96%
static drop, VSS / VDD              0.217% / 0.208%  1.977% / 1.776%
power at the workload               12.66 mW         117.2 mW
mutants caught (default draw)       28 of 30         29 of 30
coverage, lines / branches          100% / 100%      99.2% / 97.7%
cells synthesized                   17,648           32,584
DRC, LVS, routing                   clean            clean
=================================== ================ ================

The top's static drop is taken from the bump feed points of run top-005.

Project scripts
---------------

The measurements, scan simulations, hand-off views and hold-fix record then
ran on the same build. The first pass of them stopped on two faults of the
project's own, both fixed and run again on this build:

* ``measure-vt`` judged the routed lane's 60.5% against the floorplan's 58%.
  It now judges the placed lane (58.35%) and reports the routed figure beside
  it (commit ``0dd3310``).
* Under ``-j 2`` the flat timing inside ``measure`` and a second
  ``flat-timing`` target wrote one work folder at once, so one TT session read
  half-written inputs (``FAIL input: top_TT: not measured``). The second run
  of flat timing passed, and ``make signoff`` now runs its scripts one at a
  time (commit ``9904c49``).

The other scripts passed on the first pass:

======================== ====================================================
script                   result
======================== ====================================================
measure-clocks           every insertion and skew within its limit
measure-hold             hold buffers 2.42% (lane) and 2.96% (top)
measure-ir               VSS 2.19% and VDD 1.98% summed over the levels
measure-power            idle 5.25 mW against 75.22 mW at full load, 6.97%
scan-sim-lane, -top      8 of 8 and 52 of 52 checks (every chain, and the SRAMs held)
handoff                  11 views a level, 7 of 7 read-backs passed at each
hold-record              no endpoint fails after routing at SS, TT or FF
======================== ====================================================

Because measure-vt failed in that pass, ``make signoff`` itself exited with
an error, although every script passed once its own fault was fixed.

Flat timing across the hierarchy, one corner a session:

====== ================ ================ ================ ================
corner func setup       func hold        shift setup      shift hold
====== ================ ================ ================ ================
SS     +13.3 ps         +20.6 ps         +637.3 ps        +20.6 ps
TT     +146.8 ps        +13.3 ps         +750.9 ps        +13.3 ps
FF     +250.5 ps        +7.1 ps          +817.1 ps        +5.9 ps
====== ================ ================ ================ ================

clk_test at each lane's two clock pins, after routing (clk_core less
clk_adc, midway between early and late):

======= ====================== ============ ============
lane    chain                  FF           SS
======= ====================== ============ ============
0       BUFx6f x2              +4.0 ps      +1.1 ps
1       BUFx6f x3              -1.3 ps      -5.9 ps
2       BUFx6f x3              -1.6 ps      -6.8 ps
3       BUFx6f, BUFx12         +2.7 ps      +1.8 ps
======= ====================== ============ ============

Every lane is inside the 10 ps window that its shift constraints carry.
