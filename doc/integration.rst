Integration notes
=================

AGUNG-TCR is a hard block of 281.07 x 140.40 um in ASAP7 for one optical head. It
takes four ADC lanes on separate forwarded clocks and gives the abutting
equalizer words of recovered symbols on clk_core, and software drives it
through in-band packets on clk_core. Inside it are four hardened
``tcr_lane`` partitions and four SRAMs. The chip places one block per head.
Widths, registers, packets and the effect of each reset are on the interface
page, and the budgets quoted here are derived in the specification.

Several figures below will change with the final build: slack, clock
insertion, IR drop and power. Each is given with the run in ``runs/`` that
made it, as in the README.

Pins by edge and layer
----------------------

The pins are placed by the layout's pin stage from ``flow/top/settings.tcl``
and the lane's LEF. The counts and pitches below are those of the routed top
of run top-003, and they depend only on those settings and the lane outline.

====== ====== ===================================================== ===== ========
edge   layer  pins                                                  count pitch
====== ====== ===================================================== ===== ========
south  M5     ``adcN_data``, ``adcN_frame``, ``clk_adcN``,          652   0.336 um
              ``rst_adcN_n``, 163 under each lane
north  M5     ``clk_core`` at the centre, then ``rst_core_n``,      211   0.336 um
              ``eq_valid`` and ``eq_data`` eastwards, ``cfg_*``
              and ``sts_*`` westwards
west   M4     ``clk_test``, ``test_mode``, ``scan_en``,             51    0.48 um
              ``scan_in`` and ``scan_out`` bits 0 to 15 and
              32 to 39
east   M4     ``scan_in`` and ``scan_out`` bits 16 to 31 and        48    0.48 um
              40 to 47
top    M9     ``VDD``, ``VSS``                                      2     see below
====== ====== ===================================================== ===== ========

Each ADC pin sits straight under the lane pin that it feeds, so the south
pins of lane N repeat the lane's own south row at its 0.336 um pitch, with
``adcN_data[79:0]``, ``adcN_frame``, ``clk_adcN``, ``rst_adcN_n`` and
``adcN_data[159:80]`` from west to east. Lane 0 is at the west end, so the
four ADCs of a head should be routed to the south edge in X-I, X-Q, Y-I, Y-Q
order from west to east. In run top-003 the south pins run from x = 11.63 to
269.53 um.

The north pins take 0.336 um rather than the settings' 0.384 um, because the
pin stage narrows the pitch until both groups fit between the SRAMs of lanes
1 and 2. They run from x = 117.71 um (``sts_valid``) to 188.27 um
(``eq_data[139]``), with ``clk_core`` at 140.56 um. The side pins are centred
on the strip above the lanes, from y = 107.87 to 131.87 um on the west edge
and 108.59 to 131.15 um on the east edge, in pairs of ``scan_in`` and
``scan_out``.

Clocks
------

.. list-table::
   :header-rows: 1
   :widths: 14 14 12 14 28 18

   * - clock
     - pin
     - frequency
     - uncertainty, setup and hold
     - insertion in the block at SS and FF (signoff-001)
     - skew in the block at SS and FF
   * - clk_core
     - north
     - 1.0 GHz
     - 30 ps, 10 ps
     - 258.4 to 322.7 ps, 154.1 to 203.2 ps
     - 64.2 ps, 49.0 ps
   * - clk_adc0 to clk_adc2
     - south, under each lane
     - 468.75 MHz
     - 64 ps, 10 ps
     - 182.4 to 258.8 ps, 106.4 to 155.5 ps
     - 75.4 ps, 48.6 ps
   * - clk_adc3
     - south, under lane 3
     - 468.75 MHz
     - 64 ps, 10 ps
     - 216.9 to 292.3 ps, 128.9 to 177.5 ps
     - 75.4 ps, 48.6 ps
   * - clk_test
     - west
     - 100 MHz
     - 300 ps, 10 ps
     - mean 397 ps at SS (signoff-001)
     - not measured

The block was closed with the uncertainties in the table. The insertion
ranges run from the earliest to the latest sink, lanes included, in flat
timing of the routed lane under the routed top of the clean rebuild, with late arrivals
and the 5% derate. The limits are 600 ps of insertion and 100 ps of skew for
clk_core (80 ps within a lane), and 350 ps and 80 ps for each clk_adcN.
clk_adc3 takes one buffer more than the others, because its pin is 132 um of
wire from its mux (run top-003).

The chip must give each clock pin the following.

* clk_core comes from the chip synthesizer at 1.0 GHz. Its jitter and the
  chip's skew to the pin must stay within the 30 ps setup and 10 ps hold
  uncertainty. Every port budget of clk_core counts from the clock's mean
  arrival at the block's registers, which was 275.5 ps at SS and 165.2 ps
  at FF over the top's 4,737 sinks in run signoff-001. The Liberty view gives
  each port's timing against the clock pin with that insertion included,
  so chip timing can use it directly, and the chip's tree should reach the
  block's pin that much ahead of the registers it talks to.
* Each clk_adcN is forwarded by its ADC with the data, and clock and data
  must stay matched from the ADC to the block's pins, so that the data
  window below holds there. These inputs are timed against the clock pin
  itself, not the mean arrival. The ADC clocks are asynchronous to clk_core
  and to each other, and the block never times one against another. The four
  ADCs of a head must share one reference, because the lock-step scheduler
  needs their average rates to be equal.
* clk_test comes from the tester at 100 MHz and is used only while
  ``test_mode`` is 1. In shift mode every root takes clk_test, and each lane
  sees it on both of its clock pins. The top balances the two with a chain
  of clock-tree buffers ahead of the test input of each ADC root mux, which
  brings the lane's clk_adc pin to its clk_core pin, and each lane's shift
  constraints allow a window of 10 ps between the two pins, either way, at
  every corner. On the routed top of run top-003, which had no chains, the
  clk_adc pins came about 30 ps early at FF and 47 ps at SS. With the chains
  the clk_core pin less the clk_adc pin reads -6.8 to +1.8 ps at SS and -1.6
  to +4.0 ps at FF (run signoff-001, and ``make measure-test-legs`` on the
  build of run signoff-004). The chip needs to bring clk_test to the
  block's pin only.

Resets and their order
----------------------

``rst_core_n`` resets the top and the core side of all four lanes, and each
``rst_adcN_n`` resets the capture side of lane N alone. Each is active low
and may be asserted and released at any time, because it is synchronized
inside in each domain that it resets. An ADC reset must stay low for at
least three clk_adcN cycles while that clock runs, which covers the two
synchronizer stages and the asynchronous edge. ``rst_core_n`` must stay low
for at least 16 clk_core cycles with the ADC clocks running, because it also
restarts each lane's FIFO on clk_adcN, and the core side must still be in
reset when the cleared write pointer comes back to it. A reset whose clock is stopped
does nothing until the clock runs. The clock gates of a domain open while its
reset is asserted, so a reset works in any power state. Inside the block one
clk_core period bounds the route from each reset pin to its synchronizers.

At power-up:

1. Hold every reset low while the clocks start, with ``test_mode`` and
   ``scan_en`` at 0.
2. Release ``rst_core_n``. ``cfg_ready`` rises on the fifth clk_core edge,
   counting the one that first samples the pin high as the first, and a word
   offered from then on is taken.
3. Release the four ``rst_adcN_n``, in any order and at any time, also
   before ``rst_core_n``.
4. Clear EVENTS once the block answers. Bit 12 is set by every ADC reset
   that is still asserted when the core reset ends.

From release 1.1 the order of the releases is free. Each lane holds its
FIFO's write pointer at 0 while ``rst_core_n`` is low, so a lane whose ADC
side left reset first reports no overflow at the core release. Release 1.0
needed the ADC resets released no earlier than ``rst_core_n``, and EVENTS
cleared after power-up, because its ADC sides ran on while the core side was
in reset (``eco/README.rst``). The testbench plays a core reset alone with
the ADC sides writing, at every place of the write pointer, which is the same
case for the FIFO. It does not play a power-up with the ADC resets released
first.

In operation an ADC reset alone is a loss of frame. The other lanes keep
running, the configuration is kept, and the output stream restarts after a
new acquisition. A core reset alone returns every register to its reset
value and the block to run, also from idle, so software must write its
settings again. ``test_mode`` changes the source of every root clock, so
both resets should be asserted after leaving test mode.

Test pins and chains
--------------------

=========== ============= =========== ======================================
mode        ``test_mode`` ``scan_en`` clocks
=========== ============= =========== ======================================
functional  0             0           clk_core and clk_adc0 to clk_adc3
shift       1             1           clk_test at all roots, all gates open
=========== ============= =========== ======================================

``test_mode`` is a static strap and ``scan_en`` is held constant in each
constrained mode, so neither is timed as data. ``scan_en`` fans out through
a buffer tree of at most 80 loads a driver.

The block has 48 chains: eight in each lane and sixteen of the top's own.
None crosses a clock domain, a chain that crosses gate branches has a
lockup latch (``DLLx1``) there, and no chain holds more than 500 flops, so a
load takes 500 shift cycles (5 us at 100 MHz).

================================ ============================== ===============
scan bits                        chains                         edge
================================ ============================== ===============
8n to 8n+3 (n = 0 to 3)          lane n, clk_adcN registers     lanes 0 and 1
                                                                west, 2 and 3
                                                                east
8n+4 to 8n+7                     lane n, clk_core registers     as above
32 to 39                         top, chains 0 to 7             west
40 to 47                         top, chains 8 to 15            east
================================ ============================== ===============

In run scan-001 a lane's clk_adcN chains held 366 flops each and its
clk_core chains 450 or 451, and the top's chains held 141 to 407 flops. Every
scan flop passes its data on from its inverting output, so a chain of odd
length shows its input inverted at ``scan_out``; run scan-001 lists which.
The lengths follow the build, and the limit of 500 does not.

The constraints cover the functional and shift modes only. Capture cycles
(``test_mode`` 1 and ``scan_en`` 0) are not a constrained mode, so capture
timing is not signed off. The SRAMs are not in scan and keep both enables low
during shift (run scan-001), and the block contains no memory BIST. The
shift simulation has no delays, so shift timing rests on the timing runs.

Port budgets
------------

Every port budget counts from the mean arrival of its clock at the block's
registers, except the ADC inputs, which count from the clk_adcN pin. A
BUFx4 drives every input and every output sees 4 fF in both modes. The cells
are derated by 5% early and late, and the SRAMs by 10%.

Functional mode (ps):

.. list-table::
   :header-rows: 1
   :widths: 40 12 18 30

   * - ports
     - direction
     - clock
     - delay, max and min
   * - ``adcN_data``, ``adcN_frame``
     - in
     - clk_adcN, at the pin
     - 1000, 150
   * - ``cfg_valid``, ``cfg_data``, ``sts_ready``
     - in
     - clk_core
     - 500, 0
   * - ``cfg_ready``, ``sts_valid``, ``sts_data``
     - out
     - clk_core
     - 500, 0
   * - ``eq_valid``, ``eq_data``
     - out
     - clk_core
     - 350, 0
   * - ``scan_in``
     - in
     - clk_core
     - 100, 0
   * - ``scan_out``
     - out
     - clk_core
     - 100, 0
   * - ``rst_core_n``, ``rst_adcN_n``
     - in
     - none
     - at most 1000 to the synchronizers, clock latency ignored

An input delay is the time after the clock edge by which the chip must
deliver the data, and an output delay is the time that the chip keeps for
itself before the next edge. So each ADC word must change between 150 and
1000 ps after its clock edge at the pin, and ``eq_data`` leaves the block
650 ps after the edge at the latest. ``scan_in`` and ``scan_out`` hold no
functional data, but no port goes untimed. Bits 8n to 8n+3, which reach lane
n's clk_adcN registers, are also bounded by 1000 ps to and from clk_adcN, and
their hold is not checked between the unrelated clocks.

Shift mode (ps):

.. list-table::
   :header-rows: 1
   :widths: 40 12 18 30

   * - ports
     - direction
     - clock
     - delay, max and min
   * - ``adcN_data``, ``adcN_frame``, ``cfg_valid``, ``cfg_data``, ``sts_ready``, ``scan_in``
     - in
     - clk_test
     - 2000, 0
   * - ``eq_valid``, ``eq_data``, ``cfg_ready``, ``sts_valid``, ``sts_data``, ``scan_out``
     - out
     - clk_test
     - 2000, 0
   * - ``rst_core_n``, ``rst_adcN_n``
     - in
     - none
     - at most 1000, as in functional mode

The tester keeps a fifth of the 10 ns period outside the block, and the
minimum of 0 keeps hold at every port.

Against these budgets the top passed its sign-off timing in both modes at
every corner in run signoff-001: setup +30.3 ps and hold +20.6 ps at SS in
functional mode, hold +9.5 ps at FF in functional mode and +9.0 ps in shift
mode. The lane passed alone in the same run (setup +29.0 ps and hold +24.1
ps at SS, hold +7.0 ps at FF). The sign-off times the top with the lane's
timing views, so the paths inside the lanes are checked flat by the
project's own measurements. Flat timing met setup and hold in both modes at
SS, TT and FF (signoff-001), with the lanes' synchronizers under the lane's
own crossing bound.

Supply pins and IR drop
-----------------------

The block has one supply pair, VDD and VSS. The lane's grid brings its
supplies to M5 straps. The top crosses each lane strap near its midpoint with
an M6 pair of the lane's own grid, joins M6 to an M7 grid, and spreads the
current on an M8 and M9 mesh of 2.0 um straps, one rail every 3.0 um, both
rails alternating and centred on the die (run top-005). The block's supply
pins are its M9 straps.

The specification feeds each rail at source points on the M9 straps under
its bumps. No document gives the chip's bump map, so the sign-off
configuration assumes one: each rail's bumps on a 43.2 um square lattice,
the VDD lattice half a pitch off the VSS one in both directions, with 16 um
pads that feed every M9 strap of their rail under them. Chip integration must
give the block bumps at least as dense, or take the drop again with its own
map. The figures below rest on this assumption.

The static IR drop limit of under 3% per rail is shared between the levels
in the locked limits: the top takes 2.5% (17.5 mV at 0.7 V) from the bumps
to the lane pins, and each lane 0.4% (2.8 mV) from its pins to the M1 rails,
2.9% in all. Each lane counts with the 12.66 mW of its own whole run.

===== ============================ ============================ ================
rail  top (limit 2.5%)             lane (limit 0.4%)            sum (under 3%)
===== ============================ ============================ ================
VDD   1.776% (signoff-001)         0.208% (signoff-001)         1.98%
VSS   1.977% (signoff-001)         0.217% (signoff-001)         2.19%
===== ============================ ============================ ================

Fed over every M9 strap instead of the bumps, the same grid reads 1.05% on
VSS and 0.96% on VDD (run top-005e). The worst points with the bumps are the
corner SRAMs (SRAM 3 on VSS, SRAM 0 on VDD).

In run signoff-001 the block drew 117.2 mW at TT on the sustained workload,
with each SRAM at 5 mW and each lane at 12.66 mW. The idle ratio of its
standard cells is 6.97% (``doc/handoff.rst``, Power).

SRAM model
----------

The SRAM is the kit's ``fakeregfile_128x64`` (8.36 x 33.6 um). It comes with
a Liberty view at the typical corner only, so every timing run uses that view
at SS and FF alike. The constraints derate its delays by 10% early and
late, rather than the 5% of the cells, and its 50 ps setup and hold checks
by 10% to 55 ps (specification, Clock trees). The power and IR checks count each SRAM as
5 mW from the locked limits, not from a model. The kit has no layout of it,
so the block's GDS holds an empty cell of that name (run top-003), and DRC
and LVS do not see inside it. Every figure that rests on the SRAM is
therefore an estimate: the timing of the paths to and from its pins, the
block's power and IR drop, and the SRAM hold buffers.

Power states
------------

Software asks for idle by writing 0 to CONTROL.RUN and for run by writing 1.
The sequencer in ``tcr_config`` then closes or opens the clock gates in the
order given on the interface page (Power states). In idle the ADC branches
of all four lanes and all core branches are gated, and only the
configuration logic, the synchronizers and the gate enables stay clocked.
An ADC reset in idle opens the top's loop gate until two cycles after the
lane's ADC-reset status bit falls. ``eq_valid`` stays 0 from the start of idle entry until
the delay lines have filled again after leaving idle.

Both the ADC clocks and clk_core must keep running through idle, because
the handshake with each ADC branch and the configuration stream need them.
The block's idle standard-cell power must be at most 15% of its full-load
power, and it read 6.97% in run signoff-001. If clk_core is stopped,
``rst_core_n`` must be asserted before the block is used again.

ADC frame assumption
--------------------

Each ADC raises its frame flag on the word whose sample 0 starts an ADC
frame, so frames begin on a word boundary. The block takes the four frame
markers of a head to mark the same sampling instant, and it measures how
far apart they arrive in order to align the lanes. The markers may arrive
up to 1,024 ADC samples apart, plus one ADC word of FIFO start offset.

The ADC frame must be at least 2,120 samples long: the markers' spread of
1,044 samples, plus the pairing limit of 105 blocks and the error of dB
(datapath page, Acquisition and seeding), in whole ADC words. That figure
holds while every clk_adcN edge lies within 370 ps of its even grid, at
either grade. The block does not check this, and a shorter frame can give a
wrong alignment without any error being flagged.

The 1,100 MHz grade
-------------------

Release 1.2 is the same block at every functional clock 10% faster, in the
same outlines and with every pin and SRAM where release 1.1 has them, so it
drops into the same place on the chip. Only the clocks and the bounds that
follow the core period change for the chip.

============ ============ =================== =====================================
clock        frequency    uncertainty, setup  the chip must give
                          and hold
============ ============ =================== =====================================
clk_core     1.1 GHz      27.3 ps, 10 ps      jitter and skew to the pin within
             (0.909 ns)                       those, as for release 1.1
clk_adcN     515.6 MHz    58.2 ps, 10 ps      20 samples a word at P = 10, 10.3
             (1.939 ns)                       GS/s a lane, matched to its data
clk_test     100 MHz      300 ps, 10 ps       unchanged
============ ============ =================== =====================================

The port budgets are release 1.1's, since the specification gives them in
time: the ADC window of 150 to 1000 ps after the clk_adcN pin, 500 ps for the
configuration and status streams and 350 ps for the equalizer, so
``eq_data`` leaves the block 559 ps after the clk_core edge at the latest.
The reset bounds and the bound on the scan bits that reach clk_adcN
registers are one clk_core period, 909 ps, in both modes. The grade's
constraints are ``constraints/agung_tcr_1100_func.sdc`` and
``constraints/agung_tcr_1100_shift.sdc``, and ``make grade-scripts``
writes its hand-off views in the same form as release 1.1's.

In shift mode the grade's top brings clk_test to each lane's two clock pins
within -3.4 to +8.1 ps of each other at SS, TT and FF, inside the 10 ps
window of the lane's shift constraints (``make measure-test-legs``, runs
grade-003 and signoff-005). The clock stage chooses the legs on placement
estimates, as in release 1.1, and at the grade a stage after routing gives
their buffers the threshold voltage that brings each lane's pins closest on
extracted wires (``flow/top/test_leg_trim.tcl``); lane 0's leg read 11.0 to
11.3 ps before it. This is inside the block and asks nothing of the chip.

The low-power release
---------------------

Release 1.3 is release 1.1 with 10% less standard-cell power at full load,
in the same outlines, with every pin and SRAM where release 1.1 has them, at
the same clocks and port budgets, so it drops into the same place on the
chip and asks nothing new of it.

========================================== ================ ================
figure, sustained workload at TT           release 1.1      release 1.3
========================================== ================ ================
lane, each of four                         12.67 mW         10.64 mW
top's own cells                            24.45 mW         21.30 mW
SRAM model power, each of four (not a      5.57 mW + 5 mW   5.57 mW + 5 mW
goal)
block in idle                              2.66 mW          2.06 mW
static drop, top plus lane, VSS / VDD      2.19% / 1.98%    2.19% / 2.00%
========================================== ================ ================

Both releases' figures are from run signoff-007.

The savings come from clock gates inside both levels, at the register banks
that load on a condition. They change nothing at the pins. The lane's
clk_core pin sees a tree one gate deeper, about 13 ps later at SS than in
release 1.1, and the top's tree is balanced to that. The hierarchy's clk_core
insertion reads 345.2 ps and its skew 75.2 ps at SS (limits 600 and 100 ps).
The gates open in shift mode, where ``scan_en`` is their test enable, and the
chains cross more gate branches through lockup latches, as they did before.
The chip's integrator sees the same chains of at most 500 flops.

Hand-off views
--------------

The Makefile builds all views for both levels from the routed databases that
it makes from the checkout.

=========== ===================================================================
view        content
=========== ===================================================================
GDS         the merged layout with the standard cells, the lanes and an empty
            cell for each SRAM
LEF         outline, pins and blockages, with signal routing up to M5 in a lane
            and M7 in the top, and M8 and M9 for power
Liberty     timing views at SS, TT and FF for the functional mode
netlist     routed Verilog, with the four lanes as instances of ``tcr_lane``
SPEF        extracted parasitics for each corner
SDC         constraints for each mode, functional and shift
=========== ===================================================================

Open items
----------

Releases 1.1 to 1.3 read SIGNOFF PASS at both levels, and pass their
release bars, on the build of run signoff-007. ``signoff/pending`` is empty. These remain, none of them a
sign-off item:

========================== ============================================ ===========================
item                       figure                                       where
========================== ============================================ ===========================
build time                 ``make signoff`` was not timed as one piece  runs/signoff-007-idle-frame-flags.rst
                           in run signoff-007
ADC minimum input delay    the lane's 110 ps takes the top's clock      constraints/tcr_lane_func.sdc,
                           path as 40 ps; the routed tops' is 62 to 99  specification, ADC capture
                           ps, and the top carries the ADC-capture      hold
                           hold buffers
bump map                   the IR figures rest on an assumed 43.2 um    runs/top-005-ir-grid.rst
                           lattice
top mutants at draws 1, 2  25 of 30 caught, against 26 (the default     doc/verification.rst,
                           draw passes at 29 of 30)                     Mutant draws
power-up order             a power-up with the ADC resets released      doc/verification.rst,
                           first is not played by the bench             Known weaknesses
========================== ============================================ ===========================

These limits stand by design and are not open items: capture-mode timing is
not constrained, the SRAM figures are estimates, and the ADC frame length is
not checked by the block.
