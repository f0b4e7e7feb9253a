007: the top's clk_test offset modelled in the lane's shift constraints
========================================================================

Flat timing across the hierarchy misses hold in shift mode (-9.8 ps at SS,
-23.0 ps at FF, run measure-001), on the synchronizer paths inside each lane
from the clk_adc branch into clk_core registers. At the top, clk_test reaches
a lane's clk_core pin about 75 ps after its clk_adc pin at FF, which the lane's
own shift constraints do not see.

We tried giving the lane's clk_core port 75 ps of source latency on clk_test
in the lane's shift constraints, rebuilt the lane from its placed database
(clock tree, repair, routing) in a separate build folder, and timed the whole
hierarchy flat again with the new lane and the unchanged top:

======================== ================ ==================
figure                   lane as built    75 ps modelled
======================== ================ ==================
lane hold buffers        907 (2.43%)      1,384 (3.61%)
flat shift hold, SS      -9.8 ps          -22.9 ps
flat shift hold, FF      -23.0 ps         -16.3 ps
flat func setup, SS      +24.5 ps         +14.9 ps
======================== ================ ==================

One fixed offset does not fit both corners, because the offset between the
two branches scales with the corner while the source latency does not, and
it also moved the lane's own port budgets. The change was not kept. The miss
stays listed as ``flat_timing_shift_hold`` in ``signoff/pending``. The next
attempt should balance clk_test at the two lane pins in the top's tree, or
declare the two branches apart for these synchronizer inputs in both levels'
shift constraints with a written reason.
