top-003: top clock trees, routing, GDS and the first whole sign-off
===================================================================

We took the placed top of run top-001 (10_detail_place) through the new
back-end stages: clock trees, repair at SS and FF in both modes, global and
detailed route, the antenna check, fillers, timing on extracted wires and
the GDS. From the tree on, the lane is timed by the views of the routed lane
(run 006). Their LEF is the same as that of the placed lane, line for line,
so the placement stands and only the timing views change. Every stage ran on
six threads.

The functional constraints give ``scan_in`` a clk_core budget but no bound
from clk_core to the four ADC clocks, which the lanes' ADC-side chains need.
For these runs a scratch copy of the functional SDC adds the bound that the
lane's own constraints have::

    set_max_delay 1000 -ignore_clock_latency -from [get_clocks clk_core] -to [get_clocks clk_adc*]
    set_false_path -hold -from [get_clocks clk_core] -to [get_clocks clk_adc*]

Without it those paths read about 350 ps short at SS (top-001).

Clock trees
-----------

The seven top gates become ICGx5 and stay in their region at the root mux.
The tree is built with a skew bound of 60 ps, the clock wires are priced on
M5, and the lane clock pins count with the insertion delay of the lane view.
The tree builder still puts one to five balancing buffers between the mux
and each gate, because the gated branches are small. So the gates sit at
the root in place but not in the tree:

====================== ======================
gate                   buffers above the gate
====================== ======================
u_symbol_gate          1
u_loop_gate            2
g_line[0], g_line[3]   3
g_line[1], g_line[2]   5
u_framer_gate          5
====================== ======================

Each SRAM clock pin loads its net with 25 fF, as much as a hundred flops. We
take both clock pins of every SRAM off its line gate before the tree is
built. Afterwards each SRAM gets a BUFx16f beside its pins, whose input
goes on the latest net of the gate's branch that still brings the SRAM
30 ps ahead of the branch's registers at FF. The nets near the SRAMs all
come too late for that, and only the gate's own output reaches it on the
two outer SRAMs. On the inner two, whose gates are five buffers down, the
SRAM comes about 10 ps after its registers even from the gate's output::

    sram                      net     net ps  sram ps  mean ps   offset
    g_line[0] u_array         _1898_   102.5    161.6    185.5     23.9
    g_line[1] u_array         _1899_   139.8    190.2    179.8    -10.4
    g_line[2] u_array         _1900_   133.0    182.4    172.9     -9.5
    g_line[3] u_array         _1901_   104.6    158.9    185.9     26.9

Hold repair covers the rest of the SRAM's 50 ps input hold with 244 buffers
(0.36% of the cell area, against the 1% planned).

Arrivals below are midway between early and late, after routing on
extracted wires. A lane counts as a sink with its view's clock tree path at
the least slew (152.0 ps for clk_core and 135.8 ps for clk_adc at SS, 93.7 and
81.2 ps at FF).

======== ====== ========== ========== ========== ========= =========
clock    corner sinks      earliest   mean       latest    limit
======== ====== ========== ========== ========== ========= =========
clk_core SS     4,737      255.3 ps   272.7 ps   299.2 ps  600 ps
clk_core FF     4,737      151.5 ps   165.7 ps   182.7 ps
clk_adc0 SS     lane 0     197.9 ps                        350 ps
clk_adc1 SS     lane 1     198.4 ps                        350 ps
clk_adc2 SS     lane 2     198.9 ps                        350 ps
clk_adc3 SS     lane 3     232.5 ps                        350 ps
======== ====== ========== ========== ========== ========= =========

The spread of clk_core over the top's registers and the four lanes is
43.9 ps at SS and 31.3 ps at FF, against 100 ps. The lane's own record gives
its latest clk_adc register 42 ps after the view's table value at SS, so
the latest ADC register of lane 3 lies near 274 ps, still well inside
350 ps. clk_adc3 has one buffer more than the other three, since its pin is
132 um of wire from the mux.

Repair and hold buffers
-----------------------

The tree stage itself still times with the budgets of the ideal clocks.
Once ::clock_tree_built is set and both SDCs are read again, repair keeps
10 ps of setup in hand behind the tree and 0 ps at global route, with a hold
margin of 10 ps at every scene (see below for why not 6). Setup TNS is 0 at
every scene from the repair on.

=============================== ========= ========= ========= =========
stage, slack in ps              func SS   func FF   shift SS  shift FF
=============================== ========= ========= ========= =========
11_cts setup                    -21.6     +205.8    +798.4    +901.1
11_cts hold                     -315.2    -192.4    -459.0    -282.5
12_cts_repair setup             +37.8     +256.7    +798.4    +901.1
12_cts_repair hold              +10.6     +10.0     +25.2     +10.0
13_global_route setup           +22.2     +253.8    +796.4    +901.2
13_global_route hold            +25.7     +10.0     +25.7     +10.0
routed, extracted setup         +37.4     +262.9    +791.6    +898.9
routed, extracted hold          +25.2     +8.8      +25.2     +8.8
=============================== ========= ========= ========= =========

The hold misses of 11_cts are those of the ideal-clock budgets. Extraction
takes 1.2 ps off the hold margin at FF, and every scene still closes.

Hold buffers after routing, by the class of the path (the ends of each
chain: a scan pin or port first, then an SRAM pin, then a lane pin or top
port):

======== ======= ========= ======= ========
class    buffers area um2  share   planned
======== ======= ========= ======= ========
scan     310     23.07     0.39%   3%
port     768     60.80     1.03%   1.5%
SRAM     244     21.58     0.36%   1%
other    374     29.04     0.49%   1.5%
all      1,696   134.49    2.27%   under 8%
======== ======= ========= ======= ========

The share is of the 5,927 um2 of top standard cells, fillers left out. Port
buffers grew from 161 behind the tree to 768 at global route, nearly all of
them on lane pins.

Hold margin
-----------

The first layout was repaired with a hold margin of 6 ps, as in the lane.
Sign-off, which times one corner in a session, then read two port paths of
shift mode at FF short, where our four scenes together read +4.9 ps::

    fail hold/shift/FF: -0.000649 ns (at least 0), cfg_data[7] to u_config/u_decoder/in_data_q[7]$_DFFE_PP_/D;
    2 of 10596 endpoints miss, by 0.001189 ns in all

Sign-off's reference register for the port budget of clk_test is a loop
register behind u_loop_gate, 26 ps earlier than the capturing register of
u_config. With 10 ps of margin the whole flow was run again from the tree:

=============================== ============ ============
routed, extracted               margin 6 ps  margin 10 ps
=============================== ============ ============
func setup at SS (ps)           +28.3        +37.4
hold at FF, both modes (ps)     +5.5, +4.9   +8.8, +8.8
hold buffers                    1,589        1,696
share of the cell area          2.10%        2.27%
sign-off hold, shift at FF      -0.65 ps     +6.3 ps
=============================== ============ ============

All other tables here are of the layout with 10 ps.

Global route
------------

Signal routing uses M2 to M7 and clocks M4 to M7, with M8 and M9 for the
grid alone. At the lane's layer adjustment of 0.20 the first route ended
with one track of overflow on M6 at (77.5, 134.5) um, next to the pin
column of SRAM 1. At 0.15 it ends at 0 on every layer, and again after the
repair on the routes::

    M4   474222   125955   26.56%   0 / 0 / 0
    M6   707035   109480   15.48%   0 / 0 / 0
    Total 3473055 509254   14.66%   0 / 0 / 0

Detailed route
--------------

The first detailed route (on the layout with 6 ps of hold margin) stopped
after four rounds with 692 violations, all
at the pin columns of the two SRAMs in R0 (x = 195.0 and 262.8 um)::

    Violations left: 334 Metal Spacing on M4, 156 Short on M4, 102 Lef58EolKeepOut on M4, ...
      33 at ( 194.97 129.65 ) - ( 195.08 130.82 ): more nets than tracks

An SRAM pin is a 24 nm square of M4 at the macro edge, one every 144 nm.
On the SRAMs in R0 that column falls on an M5 track, and the router stacked
vias on neighbouring pins. On the mirrored SRAMs it lies between tracks and
every pin leaves on M4. The global route stage now puts an M5 obstruction
over the pin column of each SRAM (12 nm either side). Then:

================================ ========== ==========
detailed route                   as before  M5 kept off
================================ ========== ==========
violations at the end            692        0
signal wire                      299.1 mm   297.0 mm
vias                             412,230    410,277
router wall time                 33.6 s     25.0 s
================================ ========== ==========

Finish
------

The kit's technology LEF has no antenna rules, and the check finds 0 nets.
286,489 fillers close the rows. The top's cells take 5,917 um2 by sign-off's
count (1,696 hold buffers and 174 clock cells included), and the whole
design area is 28,807 um2 with the lanes and SRAMs, 74% of the core. The
routed top has 300.7 mm of signal wire and 411,453 vias, with no violation
left.

The GDS holds the routed top over the cells' layouts, with the lane's own
GDS as its macro. The lane's via cells are renamed after the lane, so that
they cannot merge with the top's, and its standard cells come from the
kit's GDS once. The SRAM has no layout and stays an empty cell, by name
only. Without that permission the merge refuses it ("no layout for
fakeregfile_128x64, which has only its LEF abstract").

======================== ============ ============
step, wall time          machine free beside sign-off
======================== ============ ============
11_cts                   92 s         117 s
12_cts_repair            98 s         140 s
13_global_route          52 s         135 s
14_detail_route          37 s         51 s
15_antenna, 16_fill      5 s          10 s
routed timing            14 s         24 s
GDS merge                97 s         96 s
======================== ============ ============

The second column is the run with 10 ps, made while the first sign-off run
took the other six threads.

Sign-off
--------

Both whole runs judged the committed constraints, which lack the scratch
bound above. The first run (6 ps of hold margin) took 48 minutes on six
jobs, the second (10 ps) 36 minutes, with at most 7 GB resident. Only the
second layout is kept in the build. Its figures:

=========================== ========= ========= ========= =========
sign-off, slack in ps       func SS   func FF   shift SS  shift FF
=========================== ========= ========= ========= =========
setup                       +43.8     +270.8    +793.6    +900.0
hold                        +24.3     +8.4      +23.1     +6.3
=========================== ========= ========= ========= =========

At TT the setup slack is +213.0 ps (func) and hold +15.6 and +12.8 ps.
Clock skew reads 45.3 ps, the longest latency 386 ps (clk_test in shift
mode at SS) and the clock slew 35.3 ps. The static drop is 2.32% (16.2 mV)
against 2.5%, with both nets fed over their M9 pins. The rule deck ran on
87 of the 435 windows with no marker outside the rules that stock blocks
break too, and the router's checker found none. Power is 66.4 mW, 42.3 mW
of it in the SRAMs and lanes as their views state it.

The verdict is FAIL. Every check that judges the layout passes, and what
stays open is configuration and the lane's own run:

* 22 checks fail only because their rows in the list of open items now have
  nothing under them (``nothing fails under the pending row
  agung_tcr:slack: remove the row``, and so on).
* crossings: 28 functional crossings have no entry (``scan_in`` into the
  lanes' ``scan_in`` from clk_core to clk_adcN, ``u_lane*.smp_count`` into
  the timing loop and ``u_lane*.lane_blocks`` into the scheduler), and the
  reset entry does not cover ``rst_adcN_n`` into the lane pins, which are no
  flip-flops.
* levels: no run of the lane has yet judged the lane GDS that the top merges.
* record: no row for the top in the sign-off table yet.

Not checked
-----------

Our own timing covers SS and FF. TT, IR drop and the rule decks come from
the sign-off run. Flat timing through the lanes (routed lane netlists and
their SPEF under the top) was not run, so the hold inside the lanes is
taken from the lane's own margin. The lane latency in the clock table is the
view's value at the least slew, not a flat measurement. The detailed route
guard was seen to refuse a global route with overflow, and the GDS merge an
SRAM without permission. Both stopped with an error.
