measure-001: the routed lane and the first routed top
=====================================================

We ran the project's own measurements on the routed lane of run 006
(``build/tcr_lane/final.def`` and ``final.spef``) and on the first routed top
(``build/agung_tcr/final.def`` and ``final.spef``), with ``make measure-clocks
measure-hold measure-vt flat-timing measure-power`` and ``make measure-ir
MEASURE_LANE_SIGNOFF=build/measure/signoff_lane
MEASURE_TOP_SIGNOFF=build/measure/signoff_top``. The two sign-off folders come
from ``signoff run -j 2 signoff/tcr_lane.toml --only power,ir --out
build/measure/signoff_lane`` and ``signoff run -j 1 signoff/agung_tcr.toml
--only power,ir --out build/measure/signoff_top``. Each table in ``runs/``
names the database its rows came from. ``make measure-bad`` passed, so each
script was seen to fail on its bad case and on a missing input.

Results
-------

=============================== ======= =============== ============= =======
measurement                     corner  result          limit         verdict
=============================== ======= =============== ============= =======
clk_core insertion, flat        SS      325.3 ps        under 600 ps  pass
clk_core insertion, flat        FF      199.1 ps        under 600 ps  pass
clk_core skew across the levels SS      65.8 ps         under 100 ps  pass
clk_core skew across the levels FF      43.8 ps         under 100 ps  pass
clk_core skew in a lane         SS      9.4 ps          under 80 ps   pass
clk_adcN insertion (worst lane) SS      290.8 ps        under 350 ps  pass
clk_adcN insertion (worst lane) FF      176.8 ps        under 350 ps  pass
clk_adcN skew                   SS      75.3 ps         under 80 ps   pass
clk_adcN skew                   FF      48.7 ps         under 80 ps   pass
hold buffers, lane              both    2.43%           under 8%      pass
hold buffers, top               both    2.10%           under 8%      pass
idle to full-load power, block  TT      6.49%           at most 15%   pass
SLVT share, lane                        6.03%           at most 28%   pass
SLVT share, top                         22.36%          at most 28%   pass
lane utilization                        60.52%          58% +- 2      FAIL
widest top channel                      10.04 um        at most 12 um pass
IR drop, VDD, top plus lane     TT      2.39%           under 3%      pass
IR drop, VSS, top plus lane     TT      2.54%           under 3%      pass
flat timing, func               SS      +24.5 / +17.7   setup / hold  pass
flat timing, func               FF      +255.2 / +5.5   setup / hold  pass
flat timing, shift              SS      +669.0 / -9.8   setup / hold  FAIL
flat timing, shift              FF      +834.7 / -23.0  setup / hold  FAIL
=============================== ======= =============== ============= =======

Flat timing in shift mode
-------------------------

Flat timing misses hold in shift mode at both corners (TNS -55.6 ps at SS and
-537.2 ps at FF), while the lane alone reads +7.7 ps and the top alone +4.9 ps
at FF. Every failing path runs inside a lane from a synchronizer on the
clk_adc branch to the first stage of a synchronizer on the clk_core branch::

    u_lane0/u_control/u_adc_reset/stage2_q$_DFF_P_
      -> u_lane0/u_control/u_adc_state/stage1_q[1]$_DFF_P_/D   -22.95 ps (FF)
    u_lane1/u_control/u_adc_reset/stage2_q  -> .../u_adc_state/stage1_q[1]   -21.36 ps
    u_lane0/u_control/u_adc_enable/stage2_q -> .../u_adc_state/stage1_q[0]   -21.25 ps

The lane's shift constraints put clk_test on both of its clock ports with the
same ideal edge. At the top, clk_test reaches the lane's clk_core pin through
the top's core tree and its clk_adc pin through the ADC mux in the south
channel, and the two arrive about 75 ps apart at FF (launch at 193 ps, capture
at 268 ps). The lane alone cannot see that difference, so it closed these
paths without it. The check is on the D pin with scan_en held at 1, where
the flop takes SI, so it may be pessimistic. Either the lane closes these
paths with the top's branch difference as a margin, or the two clocks must
be declared apart for these synchronizer inputs in both levels' shift
constraints.

Lane utilization
----------------

The lane was placed at 58.5%. The routed lane holds 3,168.5 um2 of cells,
taps and macros in 5,235.7 um2 of rows (60.52%), because the tree, the 907
hold buffers (76.2 um2) and the repairs after placement add about 106 um2.
The outline is set from the placed area, so the routed figure is over the
58% +- 2 band that the floorplan holds at placement. We report it and leave
the judgement to the lane's owner.

Hold buffers
------------

Both levels are far under 8%. The counts and areas match the flow's own
hold reports (907 buffers and 76.21 um2 in the lane, 1,589 and 124.41 um2 at
the top). The split differs because we book each buffer by the register that
it feeds. At the top, 656 buffers (51.0 um2, 0.86%) sit on the paths from the
ADC ports to the lanes' capture flops, a class that the plan did not book at
the top.

======== ====== ======= ======= ============ ======= =======
level    scan   SRAM    port    ADC capture  other   all
======== ====== ======= ======= ============ ======= =======
lane     1.04%  0       0.01%   0.40%        0.99%   2.43%
top      0.23%  0.33%   0.18%   0.86%        0.51%   2.10%
======== ====== ======= ======= ============ ======= =======

Power
-----

Sign-off's power check ran four times at TT, on the idle run from 3,192 to
4,852 ns and on the workload run's throughput window from 1,704 to 23,800 ns,
for each level. The table gives standard-cell power, which is the total less
the SRAMs and, at the top, less the lanes' own Liberty figures.

========================= ============ ============= ==========
scope                     idle (mW)    workload (mW) ratio
========================= ============ ============= ==========
lane 0                    0.224        12.685        1.77%
top, own cells            3.969        24.277        16.35%
block, top and 4 lanes    4.866        75.017        6.49%
========================= ============ ============= ==========

The block is well inside 15%. The top's own cells alone are not, because
the configuration unit, the synchronizers, the gate enables and the tree
above the gates keep running in idle (1.13 mW of the 3.97 mW is clock power).
Note that a lane draws 12.7 mW at full load, against 6.4 to 7.8 mW in the
specification's estimate, and the block's cells 75 mW against 48 to 58 mW.

IR drop
-------

Both drops come from the standard sign-off configurations, at the power of
the whole workload run. The top's worst point on both rails is at the SRAM
of lane 3 (``g_line[3].u_deskew/u_ring/u_array``, near 267, 123 um), and the
lanes' currents in the top are the estimates of their timing views.

===== ================ ================= ========== =========
rail  lane (limit 0.4) top (limit 2.5)   sum        limit
===== ================ ================= ========== =========
VDD   0.206%           2.180%            2.386%     under 3%
VSS   0.221%           2.319%            2.540%     under 3%
===== ================ ================= ========== =========

Not measured
------------

The hold record holds one split per level, because one layout serves both
corners. The block's power takes each lane as lane 0, whose activity is the
only one that the lane's sign-off run records. Glitch power is left out,
because the activity comes from a run without cell delays. The clock figures
use late arrivals with the constraints' 5% derate, so they are somewhat above
the flow's own mean arrivals.
