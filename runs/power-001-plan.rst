power-001: where release 1.1 draws its power, and the plan for release 1.3
==========================================================================

Release 1.3 must take 10% off the standard-cell power of both levels at
1.0 GHz: a lane at most 11.40 mW, and the top's own cells
(``power_mw - macro_power_mw``) at most 21.7 mW. Before any layout we split
release 1.1's sign-off power at both levels by unit and by class. The figures
come from the whole runs ``tcr_lane_eco`` and ``agung_tcr_eco`` of the clean
rebuild signoff-005 (the bench's ``+test=workload`` run on the routed
netlists with extracted wires, TT, mode func), read from their
``power/instances.tsv`` by ``flow/lowpower/power_split.py``. The script puts
dynamic power (internal and switching) into the class of each cell, counts
leakage as a class of its own, leaves the SRAMs and the hardened lanes out,
and fails unless the classes add up to the run's own figure. Its tables are
``runs/1.3/power-split-tcr_lane_eco.csv`` and
``runs/1.3/power-split-agung_tcr_eco.csv`` (generated files).

The top's own cells read 117.257 - 92.931 = 24.326 mW in that run, 0.23 mW
above the 24.1 mW that the goal was derived from (release 1.0's top, run
top-003), so the goal stands as derived. The macro figure holds the four
lanes at 12.668 mW each, the four SRAMs at 5.57 mW of model power each, and
the specification's 5 mW for each SRAM.

Where the power goes
--------------------

========================= =========== =========== ========================================================
class                     lane (mW)   top (mW)    what it is
========================= =========== =========== ========================================================
clock root                0.000       0.009       the clock muxes at the top
clock tree                1.517       3.171       tree buffers and the wires they drive
clock gates               0.010       0.062       two gates in each lane, seven at the top
registers                 5.260       9.325       scan flops; about 1.13 uW a flop at 1 GHz is the clock
                                                  pin alone, whatever the data
combinational             5.072       7.049       logic, including the enable and reset muxes in front
                                                  of the flops (AO32x1, AO332x1, OA332x1)
hold buffers              0.191       0.566
repair buffers            0.506       3.706       buffers of placement and route repair, by their names
port buffers              0.090       0.337
leakage                   0.023       0.100       all cells, TT
all                       12.668      24.326
========================= =========== =========== ========================================================

By unit, the lane's interpolator draws 8.06 mW (3.54 in its registers), the
detector 1.27 and the capture and FIFO 1.21, and the lane's clock tree
1.52 mW of the rest. At the top the timing loop draws 5.98 mW, the phase
estimator 4.47, the derotator 4.00, the four delay lines 1.88 without their
SRAMs, the symbol mapper 1.31, and the tree and the level's own buffers
5.51.

Two facts decide the plan. First, registers and their clock trees are more
than half of each level, and nothing in layout lowers a flop's clock pin:
RVT flops draw 1.6% less there than LVT ones (1.131 against 1.150 uW in a
single-cell run at TT), and a smaller flop only where it is already x2 to x4.
Second, the top's repair buffers draw 3.7 mW. Placement repair at release
1.1's top started from -752.8 ps and inserted 5,574 buffers and upsized
10,432 cells, most of them to reach its 50 ps margin on long wires.

Load duty on the workload
-------------------------

The enables already exist. We counted, on the bench's workload run of
release 1.1's RTL, the cycles in which each register bank loads, with its
whole load condition (reset and clear included).

=========================================== ================ ========== ==========
bank                                        load condition   flops      duty
=========================================== ================ ========== ==========
lane FIFO words, each of 8                  write to that    161 each   12.5%
                                            word
lane interpolator and Farrow filters        tick or reset    1,437      93.7%
lane detector                               tick or reset    323        93.7%
top configuration and decoder               write or reset   210        0.07-0.41%
top timing loop copies, acquisition         config load,     96, 255    0.08-4.4%
                                            measure, ...
top loop filter, lane phases, slip          tick or reset    1,006      92.4-93.9%
top phase estimator                         advance or clear 1,263      88.6%
top derotator                               word valid       340        88.5%
top delay-line packing and writes           take             540        92.3%
top framer                                  valid or reset   140        88.6%
=========================================== ================ ========== ==========

Levers, in the plan's order
---------------------------

================= ========================================================== ================= =================
class             lever                                                      lane (mW)         top (mW)
================= ========================================================== ================= =================
clock tree        buffers up to BUFx12 below the root (the lane's 24 BUFx24  -0.15 to -0.2     -0.3 to -0.5
                  and 12 BUFx16f drive little wire), on both clocks, since
                  the lane builds both trees in one call
repair            the top's placement repair is smaller once synthesis and   little            -0.3 to -0.6
                  the RTL shrink the logic (no sizing script of its own)
threshold voltage RVT for logic cells with setup slack on the routed          -0.05 to -0.1     -0.1 to -0.2
                  database, flops, clock cells and boundary cones kept
                  (``flow/lowpower/vt_recovery.tcl``)
synthesis         a price on switching power beside area                     about -0.02       unknown
                  (``tools/synth_low_power.tcl``); the smallest drive
                  strengths stay out, because the kit's pin access on them
                  is untried in this flow
RTL               gates at register banks through the clock-gate wrapper     -1.0 to -1.5      -1.7 to -2.5
                  FIFO words, the interpolator and the detector in each
                  lane; configuration, decoder, acquisition, loop, phase
                  estimator, derotator, delay lines and framer at the top;
                  the drivers of ``ctl_phase[11:0]`` and the 48 bits of
                  ``start_q`` behind them removed
total                                                                        -1.2 to -1.8      -2.4 to -3.8
goal                                                                         -1.27             -2.63
================= ========================================================== ================= =================

These figures were estimates before any layout. The clock-pin part of the
RTL lever is about 0.72 mW in a lane and 1.1 mW at the top, so the rest must
come from the enable muxes, while each new gate and the tree behind it cost
power of their own. The figures that count are the routed sign-off runs of
``runs/power-002-implementation.rst``.

The RTL figures are the clock pins saved (flops times one less the duty
times 1.13 uW, at 469 MHz for the FIFO) and the enable muxes that synthesis
no longer builds. A test synthesis of the patched lane had 2,170 cells fewer
(AO32x1 from 280 to 14). Synthesis of the patched top on the workload's
activity, without a clock tree, read 2.41 mW less than release 1.1's. Gates
at banks of about 90% duty pay mostly through the muxes, so each is judged
again by the routed power, and a gate that does not pay is taken out.

The review of this plan (rows P7 to P21 of the design review page) found
the recovery's first margin unsafe at the boundary, the four-state reset
simulation missing for the release, and no check that the earlier releases
rebuild byte for byte. Each has its fix in the release.

The layout levers alone cannot reach either goal: the clock tree, sizing and
threshold voltage together reach about 0.3 mW in a lane and 1.3 mW at the
top at best. So the RTL comes in the first implementation, as a patch of
the release's own after release 1.1's.

Costs and interactions to watch
-------------------------------

- A gate behind a lane's branch gate adds a level to the tree, which moves
  the lane's pin latency that the top's tree is balanced to. The top is
  built on the new lane's views.
- New gate branches bring hold paths between branches (the requirements'
  known risks), and the capture flops stay early straight behind the ADC
  gate while the FIFO words move one gate later.
- A path is slowed only within its flat slack. The threshold-voltage
  recovery keeps a margin above each level's own slack for the part of it
  that belongs to the other level: 20 ps in the lane (release 1.1 read
  +29.0 ps alone and +13.3 ps flat) and 25 ps at the top (+30.3 ps alone).
- clk_adc skew in a lane reads 75.5 of 80 ps. A first lane built with
  buffers up to BUFx12 on both clocks, before the RTL patches, read 80.3 ps
  of spread at the tree stage. With the FIFO's word gates the spread read
  62.1 ps there, and the capture flops' clock came about 17 ps later at SS,
  which the ADC input hold must absorb.
- Each run is judged by the sign-off's power figure, flat timing in both
  modes, the clk_test legs, the hold share, and clock skew and insertion.
