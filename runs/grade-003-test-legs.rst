grade-003: the grade top's clk_test legs, timed again after routing
====================================================================

Release 1.2's build (run signoff-004) brought clk_test to the grade's lane 0
clk_core pin 11.0 to 11.3 ps after its clk_adc pin at SS, TT and FF, where
the lane's shift constraints allow 10 ps either way (the specification's
clock table, clk_test). This run closes that target by a scripted stage on the
routed top. It is a development build (``build/g1100``) of commit
``1416c3f``, whose tables were committed at ``d7c9979``; the lane and the
releases 1.0 and 1.1 were not touched.

Cause, and the attempts before this one
---------------------------------------

Each ADC root mux takes clk_test through a chain of tree buffers (the leg),
which the top's clock stage chooses on placement estimates. For lane 0 the
stage's report of signoff-004 reads:

* first choice, grown one BUFx6f at a time with every trial legalized: +4.0 ps
  with one buffer, -37.3 ps with two;
* the last legalization moved the one buffer and left +14.4 ps, so the
  second choice of run grade-002 (a7, ``test_leg_limit``) tried every clock
  buffer at every length alone and kept one BUFx24 LVT at +9.0 ps;
* routing then added about 2 ps, which only extracted wires show.

A buffer moves the pin by about 40 ps and a size by a few ps, and the
legalizer in the full south channel moves a leg by as much as a size. A
better choice on placement estimates can still be undone by routing, so the
third attempt judges the legs where the miss was seen: on the routed
database with its extracted wires.

The stage
---------

``flow/top/test_leg_trim.tcl`` runs at the end of the top's detailed-route
stage when a grade sets ``test_leg_route_limit`` (the grade sets 5 ps in
``flow/grade/top_settings.tcl``; releases 1.0 and 1.1 leave it empty and
their layouts do not change). It writes the routed database and its SPEF,
and times clk_test at each lane's two clock pins in one session per corner
(SS, TT, FF), each with only that corner's libraries and the lane's view of
that corner, as sign-off and ``make measure-test-legs`` read the top. Where a
leg's offset exceeds the limit at any corner, every combination of threshold
voltages over its buffers is timed the same way, and the one with the
smallest offset over the three corners is kept if it does better than the
leg as routed. The kit's cells of one size and function have the same
outline and pins in LVT, RVT and SLVT (their LEF differs only in the
threshold-voltage layers), so the swap moves no cell and no wire. The stage
then times the legs again and writes ``reports/route_test_legs.rpt``.

Result
------

From ``reports/route_test_legs.rpt`` of this build, the clk_core pin less the
clk_adc pin, midway between early and late arrival, SS / TT / FF, ps:

===== =================== ======================= =================== =======================
lane  leg as routed       offset                  leg kept            offset
===== =================== ======================= =================== =======================
0     BUFx24 LVT          +11.3 / +11.3 / +11.0   BUFx24 RVT          +3.0 / +6.3 / +8.1
1     BUFx12 LVT          +5.1 / +5.9 / +5.8      BUFx12 RVT          -3.4 / +0.5 / +2.5
2     BUFx6f, BUFx8 LVT   +5.5 / +4.9 / +4.6      BUFx6f LVT,         -1.4 / +1.0 / +2.5
                                                  BUFx8 RVT
3     BUFx6f, BUFx16f     +4.6 / +5.2 / +5.3      BUFx6f RVT,         -1.4 / +1.4 / +2.8
      LVT                                         BUFx16f LVT
===== =================== ======================= =================== =======================

``make measure-test-legs`` on the finished database reads the same figures
(``runs/1.2/measure-test-legs.csv``): every lane within the 10 ps window at
every corner. Lanes 1 to 3 were inside the window but beyond the 5 ps
setting, so their legs were retimed too. Lane 0 keeps 1.9 ps of the window at
FF: its leg has one buffer, RVT is its slowest threshold voltage, and a
smaller size or a buffer more would move cells and wires, which this stage
does not do.

The final DEF differs from signoff-004's only in the cell names of these four
buffers (four lines). What else changed, from the project's scripts on this build:

=================================== ===================== =====================
figure                              signoff-004           this run
=================================== ===================== =====================
flat shift hold, FF, worst          +3.7 ps (lane 0's     +5.3 ps (scan class)
                                    FIFO pointer into its
                                    synchronizer)
flat shift hold, FF, other class    +3.7 ps               +6.4 ps
top's shift hold, FF, port class    +16.5 ps              +13.3 ps
top's shift hold, FF, ADC capture   +17.3 ps              +15.1 ps
top cells LVT / RVT / SLVT          9,235 / 26,504 /      9,231 / 26,508 /
                                    9,095                 9,095
idle power, top plus lanes          2.9426 mW             2.9422 mW (ratio 3.51%
                                                          as before)
=================================== ===================== =====================

The top's own shift hold at FF fell by 2 to 3 ps in the port and ADC-capture
classes, as clk_adc now reaches those lanes later, and stays above the 10 ps
hold margin. Flat timing, the clock insertion and skew table, the IR drop,
the hold shares and the hand-off views' read-backs are otherwise as in
signoff-004 (``runs/1.2``).

The whole sign-off of the grade's top on this build (``signoff run -j 5
signoff/agung_tcr_1100.toml``, levels on the grade's lane of the same
development build, byte for byte the lane of signoff-004) read **SIGNOFF
PASS** with 31 checks passed, the record among them, in 37.5 minutes: setup
+17.0 ps at SS, hold +9.9 ps at FF, as in signoff-004. The clean rebuild of
all three releases from ``d7c9979`` is run signoff-005.
