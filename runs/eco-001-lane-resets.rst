eco-001: the reset faults of release 1.0, fixed by ECO on the routed lane
=========================================================================

Release 1.0 had three faults against the reset rules (design review R18 to
R20). This run fixes them as a functional ECO on the routed lane of release
1.0, as ``eco/README.rst`` states it, and signs off both levels of release
1.1 on the result. The top is not changed.

The failing runs on release 1.0
-------------------------------

The new cases were written from the 1.1 interface page and first run on the
1.0 RTL, with the bench's generic changes (which pass on 1.0) and the 1.1
run list. ``reset_core_late`` is ``reset_core`` with the release 24 cycles
later, where every lane's write pointer stands 12 words past a multiple of
16::

    BENCH run reset_core_late: 3759 ADC words a lane, 6615 expected words in 2 segments, 15 events, 8000 cycles
    BENCH FAIL cycle 3199: read of register 0x03: expected 00000000 under mask ffffffff, got 0000000f
    BENCH FAIL cycle 3585: read of register 0x03: expected 00000000 under mask ffffffff, got 0000000f
    BENCH FAIL 2 checks failed in run reset_core_late

The other runs of the 1.1 list on the 1.0 RTL:

=========================================== ============================================================
run                                         release 1.0 RTL
=========================================== ============================================================
reset_core +then=reset_core_late,wrap       fail: EVENTS reads 0x0F after the release (above)
reset_adc0 +then=reset_stale                fail: ``eq word 1384 of segment 0: expected 3064c9..., got 2694fe...``
idle +then=capture                          fail: STATUS ``expected 00000008 under mask 0000ff0c, got 00002008``
``tests/idle_gate``                         fail: ``lane_status[1] still 1 16 cycles after the ADC release in idle``
the other eight runs                        pass
=========================================== ============================================================

The same three runs were played by the sign-off command's ``bench`` and
``gatesim`` checks on release 1.0: a scratch copy of the lane's 1.0
configuration whose design file lists only those runs, with the 1.0 RTL, the
1.0 synthesized netlist and the 1.0 routed lane, and the 1.1 bench (the
fourth patch alone). Each fails the same way on the RTL and on both netlists,
from every start state::

    FAIL  bench        0 of 3 items passed
    FAIL  gatesim      0 of 6 items passed
            fail final/test=reset_core_late: fails from seed1, seed2, seed3, ones: BENCH FAIL cycle 3199:
                 read of register 0x03: expected 00000000 under mask ffffffff, got 0000000f
            fail final/test=idle,then=capture: fails from seed1, seed2, seed3, ones: BENCH FAIL cycle 3592:
                 read of register 0x02: expected 00000008 under mask 0000ff0c, got 00002008
            fail final/test=reset_adc0,then=reset_stale: fails from seed1, seed2, seed3, ones: BENCH FAIL
                 cycle 2274: eq word 1384 of segment 0 (line 1384): expected 3064c9ace6b3e7339ce19cb90c9a33a3397,
                 got 2694fe8db8b014c0300a11bb63131c4030b

``tests/idle_gate`` looks inside the design, so it runs on the RTL alone.

The change
----------

The ECO stages added 24 cells to the routed lane, each beside the pins that it
serves, and rerouted the nets on their pins. The picture shows the lane as
placed, with the new cells marked by fault: red for the core reset's
synchronizer, the write-pointer gates and the ADC gate's enable (fault 1),
green for the core gate's enable (fault 2), yellow for the frame-flag gates
(fault 3). The synchronizer sits beside the ADC-enable synchronizer at the
top of the lane, whose free clk_adc leaf it shares, and the two enable gates
beside their clock gates.

.. image:: eco-001-lane-cells.png
   :width: 240
   :alt: the routed lane with the 24 ECO cells marked

Frozen figures of the lane's sign-off run, against the ECO page's goals:

=============== ====== ====== =========================================================
figure          goal   run    note
=============== ====== ====== =========================================================
cells_added     24     24     2 flops, 3 inverters, 17 AND2, 2 OR2
cells_removed   0      0      fillers do not count; 99 gave way to new cells
cells_resized   0      0
cells_moved     0      0      every other start cell locked while the new ones were legalized
nets_rerouted   50     50     49 on the new cells' pins, and one neighbour that the router moved
=============== ====== ====== =========================================================

``frozen`` passes on pins, pin order, outline, placement and the clock tree,
whose only change is the two new flops on an existing clk_adc leaf.

Timing before and after
-----------------------

Through the new cells, at global route: worst setup +183.7 ps (func SS,
frame-flag gates) and worst hold +14.9 ps (FF). On the whole lane, sign-off
reads the same figures before and after the ECO:

=============================== ================ ================
figure (lane sign-off)          release 1.0      release 1.1
=============================== ================ ================
setup slack, func SS            +29.0 ps         +29.0 ps
hold slack, worst (FF)          +7.0 ps          +7.0 ps
hold buffers, share             914, 2.42%       914, 2.42%
cell area                       3,138.5 um2      3,141.0 um2
power at the workload           12.66 mW         12.67 mW
timed endpoints                 13,236           13,244
wire length                     104,009 um       104,262 um
=============================== ================ ================

Sign-off
--------

The ECO configurations were first run on the development build, where the
lane's first run failed on the bench (the idle run's 1.0 expectation, before
the bench patch), on ``frozen`` (an exception for fillers, which sign-off
does not count, matched nothing) and on ``record``, and the top's first run
stopped on ``frozen``, whose start was a copy of the final DEF itself. After
those fixes both passed there. The figures above and the verdicts below are
from the clean rebuild of run signoff-002
(``runs/signoff-002-release-1.1.rst``):

=============== ================================================ ==========================================
configuration   whole sign-off                                   release bars
=============== ================================================ ==========================================
tcr_lane_eco    SIGNOFF PASS, 28 passed (frozen, equiv and       SIGNOFF PASS, 29 passed (record included)
                goals included)
agung_tcr_eco   SIGNOFF PASS, 29 passed (levels on the ECO       SIGNOFF PASS, 30 passed (levels and record included)
                lane's GDS and run)
=============== ================================================ ==========================================

Not checked: a power-up with the ADC resets released before ``rst_core_n``
is not played by the bench, and ``tests/idle_gate`` runs on the RTL only.
