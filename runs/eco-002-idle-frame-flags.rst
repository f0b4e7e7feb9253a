eco-002: stale frame flags after idle, the SRAM's check derate and the lane's ADC minimum
=========================================================================================

Three faults were found in release 1.1 and carried into the grade and
release 1.3, one in the RTL and two in the constraints. This run mends all
three in every delivered release and lays the design out once: the fourth
fault of ``eco/`` goes into release 1.1's lane by the same ECO stages as the
first three, and the grade and release 1.3 take the patch with the rest of
``eco/`` and are synthesized and laid out again by their own flows. The
clean build and sign-off of the result are run signoff-007.

Stale frame flags after idle
----------------------------

With frames of 4,000 samples, lane 0's ADC forty words behind the others
and the loop tracking, RUN = 0 taken while lane 0's marker word was on its
way in left that marker inside the lane through idle. It sat in the
pipeline (``lane_ted``'s ``frame_q``, ``frame_line_q``, ``current_frame_q``)
or, for a marker edge a few ns after the write, in the capture register,
whose word is written as the first word after idle. The acquisition after
idle counted it and paired it with the other lanes' next markers: SKEW01
read lane 0 at dB 64 to 72 and lanes 1 to 3 at 0, and lane 0 was misaligned
for the whole window, with nothing in EVENTS or STATUS.

``eco/05-idle-clears-frame-flags.patch`` clears the pipeline's flags while
the lane's ADC gate acknowledgement is low (entering idle, in idle and
leaving it, before the acknowledgement rises again) and while its overflow
or underflow status bit is set, whose words are not in order, and drops the
flag of the word that the FIFO writes in the first clk_adc cycle after the
ADC gate opens (``adc_open_late``, the gate's enable one free clk_adc cycle
late). The flags were already cleared during an ADC reset (fault 3).

The new case ``idle_stale`` (``model/gen_cases.py``, played after
``capture`` by ``eco/06-bench-idle-stale.patch``) has eleven idle entries
with lane 0's marker edge from 2 ns before the RUN = 0 write to 8 ns after
it, which puts the stale flag in each of those places, and leaves idle 60
cycles before the other lanes' next markers. The generator checks for each
entry that a stale lane 0 marker anywhere before those markers would change
the pairing. Without patch 05 (patches 01 to 04 and 06)::

    idle+capture,idle_stale fail ... BENCH FAIL cycle 2594: eq word while output must be stopped
        (segment 0, 1030 words seen): got c7e6dfcb5dfda2b8045722c3065c365b9b1
    0 passed, 1 failed

and at the grade's clocks the same failure at cycle 2594. With it, the run
passes at both clock sets, and so do the other eleven runs. The bench stops at
the first wrong word, so the other ten entries were compared with the
model's segments from the bench's word dump by a scratch script, not kept:
all eleven were misaligned without the patch and matched with it, at both
clock sets. No case drives a FIFO overflow or underflow into a stale marker;
that part of the mend rests on reading the RTL.

The ECO in release 1.1's lane
-----------------------------

The fault-4 section of ``flow/eco/lane_edit.tcl`` adds three cells to the
routed lane of release 1.0, after the 24 of faults 1 to 3: the late flop
beside the ADC-enable synchronizer on its free clk_adc leaf, at the end of
scan chain 3; an AND4 beside the ADC-state synchronizer that now drives the
nine frame clears of fault 3; and an OR2 at the FIFO's eight word muxes of
the frame bit, which take the capture flag inverted after four repair
inverters. The picture marks the cells by fault, fault 4 in blue.

.. image:: eco-002-lane-cells.png
   :width: 240
   :alt: the routed lane with the 27 ECO cells marked

=============== ====== ====== =========================================================
figure          goal   run    note
=============== ====== ====== =========================================================
cells_added     27     27     3 flops, 3 inverters, 17 AND2, 3 OR2, 1 AND4
cells_removed   0      0      fillers do not count; 119 gave way to new cells
cells_resized   0      0
cells_moved     0      0      every other start cell locked while the new ones were legalized
nets_rerouted   58     58     57 on the new cells' pins, and one neighbour that the router moved
=============== ====== ====== =========================================================

At global route the paths through the 27 cells had at least 227.9 ps of
setup and 14.9 ps of hold slack, and the detailed router ended with no
violation. The sign-off command's ``equiv`` check proves the ECO lane equal
to the patched RTL (``--only equiv,goals,rtl,structure`` on the development
build).

The SRAM's setup and hold checks
--------------------------------

The top's constraints derated only the SRAM's delay arcs, so its setup and
hold checks were signed off at the typical view's 50 ps. Both are now
derated by 10% up with ``-cell_check`` in the top's four SDC files. ``make
sram-checks`` (and ``sram-checks-1100``, ``sram-checks-lp``) report the worst
functional path into the SRAM on the routed top of the development build::

    release 1.1:  sram check SS: ... library setup time 55.00 ps, slack 61.36 ps
                  sram check FF: ... library hold time 55.00 ps, slack 16.86 ps
    grade:        sram check SS: ... library setup time 55.00 ps, slack 66.26 ps
                  sram check FF: ... library hold time 55.00 ps, slack 16.95 ps
    release 1.3:  sram check SS: ... library setup time 55.00 ps, slack 60.18 ps
                  sram check FF: ... library hold time 55.00 ps, slack 13.61 ps

The derate reaches the top's hold repair, so the top of releases 1.0 and
1.1 comes out of the flow with another set of hold buffers and is laid out
again (its final DEF differs from signoff-005's). The lane of release 1.0 is
as before.

The new top's first clean build (run signoff-007, first pass) failed two of
the project's scripts: lane 1's clk_test leg ended 22.0 ps from its core
pin after the tree was built, and 23.5, 18.0 and 15.0 ps at SS, TT and FF on
the routed top (``make measure-test-legs``, window 10 ps), and flat shift
hold at FF read -3.9 ps. The base flow had never bounded the legs, as the
grade and release 1.3 do. ``flow/top/scenes.tcl`` now sets
``test_leg_limit`` and ``test_leg_route_limit`` to 5 ps for every top, so a
leg beyond 5 ps is chosen again after the last legalization and retimed
after routing. Release 1.1's top then keeps its legs within -1.4 to +4.0 ps
at the three corners, and flat shift hold at FF reads +6.4 ps::

    clock pass clk_test lane 1 SS: clk_core 242.5, clk_adc 239.0 ps, offset +3.4 ps (within 10)
    clock pass clk_test lane 1 FF: clk_core 152.5, clk_adc 148.5 ps, offset +4.0 ps (within 10)
    timing pass shift FF     setup    834.5 ps (TNS        0.0), hold      6.4 ps (TNS        0.0)

The grade and release 1.3 set both limits already, and their final DEFs
come out byte for byte as before. The SRAM clock offset stays at 30 ps, and its comment, the
specification (Clock trees) and the integration page now say that the flow
aims 4 ps short of the 34 ps that a 55 ps hold would need and leaves the rest
to the hold repair.

The lane's ADC minimum
----------------------

The lane's constraints take the top's clock path from the clk_adcN port to
the lane pin as 40 ps, for a minimum ADC input delay of 110 ps. The routed
tops' path is 62 to 99 ps at SS, so the data can come about 55 ps after the
clock at the lane pins, and the top fixes the difference with ADC-capture
hold buffers of its own. The layout keeps those buffers, so the lane's
constraint stays at 110 ps, and its derivation, the specification's ADC
capture table and the hold budget now say plainly that the top's path is 65
to 100 ps and that the top carries the ADC-capture class.

Timing of the development build
-------------------------------

The sign-off command's ``slack`` and ``electrical`` checks (with ``frozen``
on the lanes) on the development build, each in a folder of its own:

=================== ========= ======== ======================
configuration       setup, ps hold, ps verdict of the checks
=================== ========= ======== ======================
tcr_lane_eco        +29.0     +7.0     PASS (frozen 6 of 6)
agung_tcr_eco       +30.8     +8.6     PASS
tcr_lane_1100       +27.4     +6.6     PASS
agung_tcr_1100      +34.7     +9.8     PASS
tcr_lane_low_power  +18.2     +7.5     PASS
agung_tcr_low_power +16.2     +9.9     PASS
=================== ========= ======== ======================

The whole sign-off of every release, the project's scripts and the release
bars are in run signoff-007.
