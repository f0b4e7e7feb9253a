AGUNG-TCR specification
=======================

AGUNG-TCR recovers symbol timing and carrier phase for one optical head of a
3.6 GBd DP-QPSK receiver in a laser terminal for inter-satellite links. Four
ADC lanes (X-I, X-Q, Y-I, Y-Q) arrive at 7.5 GS/s on separate forwarded
clocks, about 2.08 samples per symbol. Each lane is resampled to two samples
per symbol by its interpolator, and one fused timing loop steers all four.
The top aligns the lanes in SRAM delay lines, estimates and removes the
carrier phase jointly over both polarizations, and sends words of P/2
symbols per polarization to the equalizer. Everything after the capture
FIFOs runs on clk_core at 1.0 GHz in the ASAP7 kit. The chip carries four of
these blocks, one per optical head.

The arithmetic is defined bit for bit in *Datapath and loops, bit by bit*,
and everything seen at the ports in *Interface*. Those two pages refine the
first plan in a few places, and where they do, this page follows them and
says why.

Size parameter
--------------

P (``tcr_pkg::LANE_SAMPLES``) is the number of samples that one lane
handles per core cycle. The plan proposed P = 8 and accepts 6 to 10, and the first
synthesis set P = 10 (see the cell count below). P must
be even, because an output word holds P/2 symbols of each polarization. It
is a package constant rather than a parameter, because the partition is
hardened once and placed four times with no override. The ADC word, the
symbol rate and the throughput target all scale with it, at 0.45 GBd per
sample.

Levels
------

================ ============= ===================================== ==================
level            module        instances                             planned cells
================ ============= ===================================== ==================
partition        ``tcr_lane``  ``u_lane0`` (X-I), ``u_lane1`` (X-Q), 22,000 each
                               ``u_lane2`` (Y-I), ``u_lane3`` (Y-Q)
top              ``agung_tcr`` one                                   20,000 of its own,
                                                                     108,000 in all
================ ============= ===================================== ==================

The four SRAMs belong to the top. Each level has a sign-off configuration
and locked limits in ``signoff/``.

Units
-----

The lane runs from its south edge, where the ADC pins are, to its north edge,
where it meets the top.

================ ==========================================================
unit             function
================ ==========================================================
``lane_capture`` Registers the 2P samples and the frame flag at the pins on
                 clk_adc and writes them as one word of 16P + 1 bits (161 at
                 P = 10) into an eight-word dual-clock FIFO with Gray
                 pointers. The core side splits each word into block A
                 (samples 0 to P-1, with the frame flag) and block B.
                 Overflow and underflow are sticky status bits.
``lane_interp``  Four-tap piecewise-parabolic Farrow interpolator with
                 alpha = 1/2. In each tick it takes one block and makes P or
                 P-1 outputs of 8 bits. The on-time outputs go to the top on
                 ``smp_``, and all outputs go to the detector.
``lane_ted``     Gardner detector on the lane's rail, summed over the
                 block's on-time outputs onto ``ted_error``.
``lane_control`` The lane's two clock gates, its reset synchronizers, the
                 enable synchronizer into clk_adc and the status bits.
================ ==========================================================

The interpolator follows the piecewise-parabolic filter of [IGTR]_ (section
2.1, equations 2 and 3). The detector is the Gardner detector of [IGTR]_
(section 2.1, equation 6) and [FPGA]_ (section 1.1), taken one rail at a
time. The top sums the four lane errors, so lanes 0 and 1 together give the
real part of the complex error of polarization X, lanes 2 and 3 that of Y,
and the loop sees both polarizations at once.

==================== ========================================================
unit                 function
==================== ========================================================
``tcr_scheduler``    Keeps a credit count per lane from ``lane_blocks`` and
                     raises ``ctl_advance``. In lock-step it advances all four
                     lanes together, when each has a block. In acquisition and
                     flush it advances each lane separately as its blocks arrive.
``tcr_timing_loop``  Sums the four lane errors and runs the proportional and
                     integral filter ([IGTR]_ section 2.1, equations 4 and 5,
                     and [FPGA]_ section 1.2) with the 24-bit NCO. One drift
                     tracker per lane integrates that lane's error less the
                     mean. There is one phase accumulator per lane, which adds
                     the common step and the lane's drift step, and its carry
                     gives the lane's block count.
``tcr_deskew``       One per lane. Packs the on-time samples into 64-bit
                     words of eight symbols and writes each at the ring
                     address of its symbol index.
``tcr_symbols``      Reads all four rings at one common word index and builds
                     words of P/2 complex symbols per polarization.
``tcr_phase_est``    Fourth-power phase estimator over both polarizations on
                     one symbol per polarization per word, with a 16-word
                     window, a CORDIC at two iterations a cycle, division by
                     four, unwrapping and a sine and cosine table.
``tcr_derotator``    Rotates the symbols of a word by the current estimate and
                     rounds to 7-bit I and 7-bit Q.
``tcr_framer``       Registers the word onto ``eq_data`` with ``eq_valid``.
``tcr_config``       Decodes the configuration packets into the register file,
                     answers on the status stream and holds the power-state
                     sequencer, which alone drives the clock-gate enables. It
                     is never gated.
``tcr_clocking``     The test-clock muxes at the clock roots, the top's clock gates
                     and its reset synchronizers.
==================== ========================================================

Ticks
-----

A lane advances by one block in each tick, and all registers of the lane
datapath and of the timing loop, on both sides of the boundary, update only
in ticks. The loop therefore behaves as a circuit clocked by ticks, and its
delay is fixed in blocks however the ticks are spaced. The plan had these
registers run in each cycle with a latency fixed in cycles. We follow the
datapath page instead, because gaps between ticks would otherwise change the
loop delay in blocks, and with it both the loop's behaviour and the bits
that the reference model predicts. The phase estimator works the same way in
words. The lane's register stages, tick by tick, are listed on the datapath
page (Blocks and ticks).

The plan also let each lane keep its on-time parity by counting its outputs
after acquisition. The top now sends ``ctl_parity`` with each block, because
it already keeps the phase accumulators of all lanes and seeds the parity
from the measured skew, so one place owns both.

The plan left the configuration packets open. Their format, the answers and
the register map are now fixed on the interface page, because the testbench
checks them from the ports.

Rates
-----

Each ADC word holds 2P samples and arrives once per clk_adc cycle of 2.133
ns, so a lane delivers 2 x 468.75 MHz = 0.9375 blocks per core cycle.
Lock-step can tick at most once a cycle, which leaves one spare tick per 16
cycles. The ratio r of input samples to output samples (half-symbols) is 7.5
/ 7.2 = 25/24, so a block gives P/r = 0.96P outputs on average, half of them
on time.

======================================= =============== ====== ====== ======
quantity, per lane unless noted         formula         P = 6  P = 8  P = 10
======================================= =============== ====== ====== ======
ADC samples per clk_adc cycle           2P              12     16     20
ADC sample rate (GS/s)                  0.9375P         5.625  7.5    9.375
FIFO word (bits)                        16P + 1         97     129    161
blocks per core cycle                   0.9375          0.9375 0.9375 0.9375
interpolator outputs per block          P or P-1        6 or 5 8 or 7 10 or 9
interpolator outputs per cycle          0.9P            5.4    7.2    9.0
symbol rate (GBd), per polarization     0.45P           2.7    3.6    4.5
on-time samples per cycle               0.45P           2.7    3.6    4.5
SRAM writes per cycle                   0.45P / 8       0.34   0.45   0.56
SRAM reads per cycle                    0.45P / 8       0.34   0.45   0.56
output words per cycle (``eq_valid``)   0.45P / (P/2)   0.9    0.9    0.9
``symbols_per_kcycle`` target           450P            2,700  3,600  4,500
======================================= =============== ====== ====== ======

The SRAMs are two-port, so one write and one read can go in each cycle. Even
at P = 10 each ring needs little more than half a write per cycle, because
only the on-time samples are stored.

Capture FIFO depth
------------------

Words enter a lane's FIFO at 0.469 per core cycle and, in lock-step, can
leave at 0.5 per cycle. The level is therefore set by how long a word waits
before its second block is popped, not by the rates. We count the worst case
in lock-step from the clk_adc edge that writes word k.

=============================================================== ==========
wait                                                            time (ns)
=============================================================== ==========
Gray write pointer through the two synchronizer stages,          3
including the sampling edge
``lane_blocks`` output register and the top's input register     2
scheduler decision, ``ctl_advance`` output and lane input        3
registers, and the tick that pops block A
waiting for the latest lane, whose ADC clock may be up to one    3.1
clk_adc cycle behind, plus one cycle of synchronizer spread
one more tick for block B                                        1
total                                                            12.1
=============================================================== ==========

In 12.1 ns at most five more words are written (12.1 / 2.133), so word k
shares the FIFO with at most five others when it is freed. The level peaks
at six words, or seven when a write falls in the cycle that frees word k.
Eight words leave one word (2.1 ns) spare. Note that the credit count can
never alias, because a full FIFO holds 16 blocks and ``lane_blocks`` counts
modulo 32.

In acquisition and flush each lane is advanced separately, so the lock-step
wait drops out and the level stays at six words or fewer. This matters when
idle is entered. The ADC gate closes only after its enable has crossed the
top's output register, the lane's input register, two clk_adc synchronizer
stages and the gate's latch, about 2 core cycles and 3 clk_adc cycles (8.4
ns), and the ADC writes up to four more words in that time. If the scheduler
stopped first, as the plan had it, a FIFO at seven words would take eleven
and overflow, and the overflow would start a new acquisition. The scheduler
therefore keeps flushing until all four lanes have acknowledged that their
ADC gates are closed. The acknowledgement crosses into clk_core after the
last write, through a synchronizer of the same length as the write
pointer's, so by the time it arrives all words written before the gate
closed have been credited. The exact sequence is on the interface page
(Power states).

Delay-line reach
----------------

A ring is one 128 x 64 SRAM, and each word holds eight on-time samples, so
a ring holds 1,024 symbols. The read word index R must trail each lane's
write word C(l) by at least two words (``R + 2 <= C(l)``), and a lane whose
distance exceeds 126 words is a loss of frame. A lane's depth can therefore
range from 16 to 1,008 symbols.

=================================================== ===========
need                                                symbols
=================================================== ===========
framing skew, 1,024 ADC samples / 2.083 per symbol   492
FIFO start offset, one ADC word of 16 samples        8
minimum depth of the latest lane                     16
total before drift                                   516
=================================================== ===========

The ring leaves 1,008 - 516 = 492 symbols for drift between lanes, about as
much again as the skew. The plan stored both samples of each symbol, which
needed 1.125 words per cycle at P = 10 and covered less skew than required.
Storing on-time samples alone fixes both.

Loop latency
------------

The timing loop closes in 14 ticks, from the capture of a block's control
values at the lane input (tick 0) to the capture of the values that its
error has changed (tick 14). The requirement measures the loop from the
interpolator output to the interpolator control, which is 12 of those 14.
The two ticks left out are the Farrow stages (ticks 2 to 4), which lie
inside the loop but before the interpolator output. The reference model
uses the full 14, which is why the datapath page writes ``stepl(m - 14)``.

=================================================== ====== ===== =========
register reached                                    tick   level counted
=================================================== ====== ===== =========
interpolator output register                        4      lane  start
Gardner differences and mid samples                 5      lane  1
Gardner products                                    6      lane  2
lane output registers (``ted_error``)               7      lane  3
top input register                                  8      top   4
four-lane sum and mean                              9      top   5
first filter stage, drift trackers alongside        10     top   6
step registers                                      11     top   7
lane phase accumulators and NCO                     12     top   8
``ctl_`` output registers                           13     top   9
lane input registers                                14 (0) lane  10
first slot position and ratio multiples             15 (1) lane  11
interpolator control register                       16 (2) lane  12
limit                                                            14
=================================================== ====== ===== =========

The Gardner products and the slot positions take two ticks each. A select,
a subtract and an 8 x 9 multiply need about 1,050 ps at SS with the register
overheads, and the slot positions need a multiply and subtracts, so neither
fits one cycle.

The phase loop counts in words, from the word whose symbols enter the
estimator to the coefficient register that rotates a later word. Word n is
rotated by the estimate of word n - 13.

=================================================== =====
stage                                               words
=================================================== =====
subset select and square                            1
fourth power                                        2
sum of both polarizations and window                1
CORDIC, 12 iterations at two a stage                6
divide by four and unwrap                           1
sine and cosine table                               1
coefficient register at the derotator               1
total (limit 16)                                    13
=================================================== =====

We read the limits of 14 and 16 as register stages, because both loops
advance only with ticks and words. In cycles the delay grows with the gaps.
At the sustained rate 12 ticks take about 12.8 cycles and 13 words about
14.4 cycles.

Acquisition and seeding
-----------------------

After reset, a loss of frame, REACQUIRE or leaving idle, the loop acquires
as the datapath page describes. Each lane is advanced separately and
discarded until each has shown a frame marker within the skew limit, and the
top measures each lane's skew in blocks (dB). The plan then started all
lanes at the NCO phase with zero drift and left the drift trackers to pull
out the skew. That can lock lanes a whole symbol apart. For example, if the
Q lanes lag by 16 ADC samples (7.68 symbols), parity corrects 7.5 and leaves
0.18. With I at 0.41 and Q at 0.59 of a symbol from the ideal instant, the
summed error is zero, and the drift trackers then pull I to 0 and Q to 1,
one symbol apart. This is the cycle slip of a Gardner detector once an
offset passes half a symbol ([GTR]_, section on cycle slips and clock
frequency offset).

We therefore seed each lane from its measured skew. With K = (P - 1) 2^24 +
f, the output samples per block in loop units, a lane starts with D = dB K.
In the example the Q lanes are the reference and the I lanes have dB = 2,
so the I lanes start at D = 15.36 output samples. That is phase 0.36 with
parity 1, and their first on-time sample is symbol 8 of the reference count.
All four lanes then sample the same symbol instants. The drift trackers are
held for DRIFT_HOLD blocks (1,024 after reset), so the common loop settles
before they move.

Clocks
------

============ ========================== ======== =================== =====================================
clock        source                     period   uncertainty         sinks
                                                 (setup, hold)
============ ========================== ======== =================== =====================================
clk_core     port ``clk_core``, from    1.000 ns 30 ps, 10 ps        top, all lanes, the SRAMs
             the chip synthesizer
clk_adc0..3  ports ``clk_adc0`` to      2.133 ns 64 ps, 10 ps        lane N's capture side (lane port
             ``clk_adc3``, forwarded                                 ``clk_adc``)
             by each ADC
clk_test     port ``clk_test``          10 ns    300 ps, 10 ps       all roots, in shift mode only
============ ========================== ======== =================== =====================================

The ADC clocks are asynchronous to clk_core and to each other and are never
timed against each other. The four ADCs of a head share one reference, so
their average rates are equal, and lock-step relies on that.

Gating at the leaves would leave the clock trees toggling in idle, so the
gates sit high in their trees. Each lane has one gate at the root of its
core branch and one at the root of its ADC branch. The top has a gate for
the timing loop, one for each delay line with its SRAM, one for the symbol
path with the estimator and derotator, and one for the framer. Only
``tcr_config``, the synchronizers and the gate enables stay clocked in idle.
The gated branches then differ in latency, which is why the hold budget
below has classes for partition ports, SRAM pins and scan.

Resets
------

The resets are ``rst_core_n`` and ``rst_adc0_n`` to ``rst_adc3_n`` at the
top, and ``rst_core_n`` and ``rst_adc_n`` at the lane. Each is active low,
may change at any time, and is synchronized in each domain that it resets.
All registers use a synchronous reset, because no ASAP7 scan flop has an
asynchronous one. What each reset does alone is given on the interface page
(Resets).

A synchronous reset only reaches a register whose clock runs. The plan left
the gates to the sequencer, so a reset at power-on with the gates closed, an
ADC reset released before clk_core runs, or an ADC reset during idle would
miss the registers behind a closed gate. Each gate is therefore forced open
while the reset of its domain is asserted, by ungated logic in that domain
(the early output of ``tcr_reset_sync``), and the synchronized reset is held
two cycles after the gate opens.

Modes
-----

The modes are ``func`` and ``shift``. In shift, ``test_mode`` and
``scan_en`` are 1, the mux at each root selects clk_test, and all gates are
open through their test enables. The clk_core mux sits in the top next to
its port, and each clk_adcN mux sits in the south channel under its lane. In
the lane's shift constraints clk_test is defined on both clock ports.

Power states
------------

Software asks for idle or run through CONTROL.RUN, and the sequencer in
``tcr_config`` does the rest. The plan stopped the scheduler, drained,
closed the lane gates and then the top's. Entering idle now flushes the
FIFOs while the ADC gates close, for the reason given under the FIFO depth,
and only then stops the scheduler and closes the core gates, lanes before
the top. Leaving idle opens them in reverse order and starts an
acquisition. Idle standard-cell power must be at most 15% of full load,
measured from the idle and sustained workloads.

Floorplan
---------

The plan estimated a lane of about 2,650 um2 of cells at P = 8 (about 0.12
um2 a cell with scan flops), which at 58% gives about 53 x 86 um, taller than
wide because data flows from the ADC pins on its south edge to the top at
its north edge. Cell area grows 8 to 24% between synthesis and routing, so
the outline is set from the placed area, not the synthesized one. At P = 10
the placed lane holds 3,040 um2 of cells and taps, so 3,040 / 0.58 = 5,241
um2, and at the same aspect the core is 56.70 x 92.34 um and the die 57.78 x
93.42 um (placed utilization 58.3%; the layout scripts derive it again from
each placement).

The 58% is the floorplan's figure, and the requirements hold it on the
placed design, which the floorplan check in CI reads (58.3% at run 005).
After placement the clock tree, the hold buffers (907 in run 006d) and the
repairs after the tree add about 106 um2, so the routed lane reads 60.5%.
That figure is reported beside the placed one and is no target.

::

             north edge: eq_, cfg_, sts_, clk_core at the centre
    +--------------------------------------------------------------------+
    |      SRAM 0 >       SRAM 1 >      < SRAM 2       < SRAM 3          |
    |                   loop, estimator, derotator,                      |
    |                   framer, configuration           (strip 40.5 um)  |
    |    +----------+    +----------+    +----------+    +----------+    |
    |    |          |    |          |    |          |    |          |    |
    |    |  lane 0  |    |  lane 1  |    |  lane 2  |    |  lane 3  |    |
    |    |  57.8 um |    |          |    |          |    |  93.4 um |    |
    |    |          |    |          |    |          |    |          |    |
    |    +----------+    +----------+    +----------+    +----------+    |
    |    south channel (6 um): ADC port buffers and clk_adc muxes        |
    +--------------------------------------------------------------------+
               south edge: adc0_ to adc3_, each under its lane

    10 um channels between the lanes and at both ends, 281 x 140 um in all.
    The arrow marks each SRAM's pin edge.

The four lanes sit in a row on the south edge with 10 um channels between
them and at both ends, which gives a width of 4 x 57.78 + 5 x 10 = 281.1 um
(281.07 um on the site grid). A 2:1 top is then 140.40 um high. Under the
lanes a 6 um south channel holds the top's ADC port buffers and the clk_adc
muxes, so each lane's ADC pins face the matching group of top ports. Above
the lanes the strip is 140.40 - 0.54 - 5.94 - 93.42 = 40.50 um high. All
channels are under the 12 um limit (9.9 to 10.0 um as placed).

Each SRAM (8.36 x 33.6 um, pins on M4 along the west long edge as the kit
draws it) stands upright in the strip above its lane, flush with the north
core edge, with its pin edge facing the centre of the die. The SRAMs of
lanes 0 and 1, in the west half, are therefore mirrored. That leaves 6.86 um
under each SRAM for its 3.24 um of keep-out. If the strip cannot hold an SRAM
with its halo, the lanes are made wider and lower, never the halo smaller.
Each ``tcr_deskew`` sits at its SRAM's pin edge, and the loop, estimator,
derotator, framer and configuration sit in the centre under the north-edge
ports.

The top's area outside the lanes is about 39,460 - 4 x 5,398 = 17,870 um2,
which holds its 5,871 um2 of placed cells and 1,124 um2 of SRAM, about 39%.
The top's logic came out about 2.4 times the plan's 2,400 um2 (the count by
hand missed the loop's three gain multiplies and the derotator's multiplies),
and the estimator and loop filter spread over the strip above lanes 0 and 3.
The top is still sized by the row of lanes, so it keeps room for repeaters
and hold buffers near the lane pins.

Routing uses M1 to M5 in a lane and M1 to M7 in the top. M8 and M9 carry
power only.

Power grid and IR drop
----------------------

The lane's grid brings its supplies to M5 straps that are also its pins. The
top reaches them with M6 straps under an M7 to M9 mesh. Source points are
placed on the M9 straps under each bump, on the chip's regular bump pitch,
not on all straps.

The drops of the two levels add, so the limit of under 3% per rail is shared
out.

============ ======= ============== ==========================================
level        share   at 0.7 V       path
============ ======= ============== ==========================================
top          2.5%    17.5 mV        bumps, M9 to M6, to the lane's M5 pins
lane         0.4%    2.8 mV         M5 pins to the M1 rails
sum          2.9%    20.3 mV        limit under 3% (21 mV)
============ ======= ============== ==========================================

Each SRAM counts as 5 mW. At a first estimate of 1.4 to 1.7 W/mm2 of
standard cells over the 0.0343 mm2 of the die, the block draws 48 to 58 mW
plus 20 mW for the SRAMs, about 97 to 111 mA at 0.7 V. The top's grid must
therefore stay under about 0.16 ohm from the bumps to the farthest lane pin.
A lane draws 6.4 to 7.8 mW, about 11 mA, so the lane grid must stay under
about 0.25 ohm. A split of 2% and 1% would have equalled the limit, and one
source point per bump would have put the top alone at 2.4 to 2.9%. The
sign-off IR check runs at both levels on the sustained workload, and the
two results are summed.

Clock trees
-----------

clk_core must reach every sink within 600 ps of the top port, with skew
under 100 ps across the hierarchy and under 80 ps within a lane. The lanes
are built first, and the top tree is balanced to the pin-to-register latency
that the lanes' timing views report. We share the insertion out at SS as
follows.

=============================================================== ===========
segment of clk_core                                             budget (ps)
=============================================================== ===========
top port through the root mux                                    60
top tree to the lane pins and the top's gates                   200
lane pin through the core gate and the lane tree to any sink    300
total, against the limit of 600                                 560
=============================================================== ===========

The lane tree is built to 60 ps of skew, which keeps 20 ps of the 80 ps for
extraction and variation. The top matches the lane pins to within 30 ps, so
the hierarchy stays under 90 ps. For scale, the root mux (AO22x2), a lane
gate (ICGx4) and one BUFx6f level give 46, 68 and 39 ps at SS in the kit's
LVT tables (20 ps input slew, first-level branch loads, no wires), and 25,
33 and 18 ps at FF.

The SRAM clock pins are hung on the register tree after clock tree
synthesis, early enough at FF to cover most of the SRAM's input hold. The
SRAM's Liberty is typical only, so its 50 ps setup and hold checks are
derated by 10% to 55 ps. A launching flop gives 33 ps of clock-to-output at
FF, 31 ps with OCV, so with 10 ps of uncertainty the SRAM clock would have to
arrive 55 + 10 - 31 = 34 ps ahead of the flops that drive its pins to need
no buffers. The flow aims at 30 ps, and the hold repair buffers the inputs
that fall short of the last few ps, which is what the SRAM class of the hold
budget is for. An offset set at SS would shrink by about 40% at FF, so it is
set at FF. This figure, like all that rest on the SRAM's model, is an
estimate.

Each clk_adc must reach its sinks within 350 ps with under 80 ps of skew.
The capture flops sit within a few um of their pins, on the first level of
a shallow tree, and the FIFO write side hangs below them.

ADC capture hold
----------------

The ADC inputs are timed against the top's clk_adcN pin, with a minimum
input delay of 150 ps. That 150 ps is fixed outside the chip, while the
capture clock's path through the top's mux, the lane gate and the buffers
scales with the corner, so the slow corner is the hard one for hold. The
plan budgeted the capture clock at FF, under about 120 ps. The same path is
about 1.8 times slower at SS, 216 ps, against 150 ps plus about 30 ps
through the top's port buffer. That is about 51 ps short on all 129 inputs
of each lane (216 + 10 + 5 - 180), and 63 ps short with 5% OCV.

We therefore set the capture-clock arrival limit at SS and match the
remaining clock delay in the data path. Cells alone give 153 ps at SS from
the top port to a capture flop, so the limit of 216 ps leaves 63 ps for
wires.

================================================== ============ ============ ==================
capture clock, top port to flop                    SS limit     FF, expected routed, SS
================================================== ============ ============ ==================
top port through ``tcr_clock_mux`` to the lane pin 60 ps        33 ps        62 to 99 ps
lane pin through the ADC gate and the first level  156 ps       87 ps        118 to 143 ps
total arrival                                      216 ps       120 ps       182 to 221 ps
================================================== ============ ============ ==================

The routed tops do not keep the first row. Their part of the path, from the
clk_adcN port through ``tcr_clock_mux`` and the top's clock buffers to the
lane pin, takes 62 to 99 ps at SS, the most for lane 3, whose port is
farthest from its lane. The lane's own constraint takes that part as 40 ps
(a minimum input delay of 110 ps), so at the lane pins the data can come
about 55 ps after the clock rather than 110 ps. The top closes the
difference with ADC-capture hold buffers on its own side, which its
sign-off and the flat timing time. A lane closed again alone against its
own constraint would leave that hold to the top.

The hold check at each corner, with 5% OCV (clock late, data early), 10 ps
of uncertainty and the 5 ps hold of the scan flop, is as follows.

=============================================== ============ ============
                                                SS           FF
=============================================== ============ ============
capture clock, late                             227 ps       126 ps
required data arrival (+10 ps, +5 ps)           242 ps       141 ps
external minimum input delay                    150 ps       150 ps
top port buffer (BUFx2), early                  29 ps        17 ps
lane matched delay (one HB4xp67 RVT), early     78 ps        40 ps
data arrival                                    257 ps       207 ps
slack                                           +15 ps       +66 ps
slack without the matched delay                 -63 ps       +26 ps
=============================================== ============ ============

The lane's data path from its ADC pins to the capture flops must therefore
be at least 70 ps at SS. One RVT HB4xp67 per input gives 82 ps at SS and 42
ps at FF (1 fF load), which is 129 x 0.102 um2 = 13.2 um2, 0.50% of the lane
and half of the ADC-capture class below. In LVT it would take two hold cells
per input (0.78%), or three plain buffers (1.06%, more than the class), so
the matched delay is built from RVT hold cells. Setup is not at risk,
because the data has 1.13 ns of the 2.133 ns cycle after its 1.00 ns maximum
input delay, and the extra 80 ps costs little of that. Sign-off checks hold
at every corner, and the hold-fix record reports the ADC-capture class for
each.

Hold budget
-----------

Hold buffers must stay under 8% of standard-cell area at each level. Each
level plans 7% over the endpoint classes that it has and keeps 1% in reserve
under the limit. A lane has no SRAM, so it books no SRAM class. The plan
gave the top no ADC-capture class, but the top carries one, because its
clock path to the lane pins is 62 to 99 ps at SS against the 40 ps that the
lane's constraint takes (ADC capture hold, above). The hold-fix record
reports it with the top's other classes, and all of them together stay under
the 8%. The areas below are at the planned cell counts
(2,650 um2 for a lane, 2,400 um2 for the top).

============== ============ ========= ============ =========
class          lane         lane um2  top          top um2
============== ============ ========= ============ =========
scan           3.0%         79.5      3.0%         72.0
partition port 1.5%         39.8      1.5%         36.0
ADC capture    1.0%         26.5      carried
SRAM           none                   1.0%         24.0
other          1.5%         39.8      1.5%         36.0
planned        7.0%         185.5     7.0%         168.0
reserve        1.0%         26.5      1.0%         24.0
limit          under 8.0%   212.0     under 8.0%   192.0
============== ============ ========= ============ =========

For scale, an RVT HB1xp67 is 0.058 um2 and an HB4xp67 0.102 um2. The lane's
port class of 39.8 um2 is about 390 HB4xp67 against 113 clk_core port
registers. The top's port class of 36 um2 covers its 452 port registers at
about 0.08 um2 each, and its SRAM class gives 0.075 um2 to each of the 320
timed SRAM inputs, which is why the SRAM clock offset must do most of that
work.

Gated branches high in the tree differ in latency, so the partition ports,
the SRAM pins and the scan chains that cross branches become hold paths at
FF. Flat timing across the hierarchy reads hold a few ps worse than a level
alone, so each level closes hold with 5 ps of margin. The hold-fix record of
each level and corner reports the measured split by class.

Scan
----

Scan is full, with chains of at most 500 flops. A lane has 8 chains and the
top 16, which gives room for 4,000 flops in a lane and 8,000 in the top, and
the first synthesis must confirm both. Chains never cross a clock domain.
They are stitched by location within one gate branch where they can be, and
they take a lockup latch (``DLLx1``) where they cross branches. No chain
ends on a synchronizer's first stage. The lane chains have separate top
ports, and all scan ports are declared in the RTL. A load of 500 flops takes
5 us at 100 MHz.

Vt mix
------

============================== ======================================
cells                          Vt
============================== ======================================
logic, flops and clock tree    LVT
repair on critical paths       SLVT, at most 28% of cells
hold buffers                   RVT where it serves
============================== ======================================

SLVT is capped at 28% of the cells of each level (6,160 in a lane and 5,600
in the top at the planned counts). The likely users are the five 24-bit
accumulators, the multipliers and the CORDIC stages. The 24-bit NCO add with
wrap and carry must close in one cycle at SS, so it uses a prefix adder and
sits next to the filter. RVT hold cells give about 30% more delay per area
than LVT at SS (HB4xp67 82 ps against 62 ps at 1 fF), so they fill the hold
budget more slowly.

Cell count and LANE_SAMPLES
---------------------------

Cells are counted per module at the first synthesis. P is then set to the
even value from 6 to 10 that brings the whole design nearest 108,000 cells,
and the throughput target follows at 450P symbols per 1,000 cycles. A count
by hand put a lane at 16,000 to 19,000 cells and the top near 26,000 before
buffers, so the split between the levels may move while the total stays near
108,000.

The first synthesis ran on the whole design at P = 8 and at P = 10, flat,
at 1000 ps against the SS libraries (LVT, RVT and SLVT), with the lanes
synthesized once more on their own for the partition's count:

=================== ============= ============= =============
level               planned       P = 8         P = 10
=================== ============= ============= =============
``tcr_lane``        22,000        15,482        19,759
``agung_tcr`` own   20,000        27,016        27,776
total               108,000       88,944        106,812
=================== ============= ============= =============

The size check of each level's sign-off allows its netlist to grow by half
over a planned figure. The locked limits set that figure at twice each
level's first estimate (44,000 for a lane, 40,000 for the top's own cells),
because synthesis settings alone move the count by that much, so the check
bounds the netlist and does not restate the estimates in the table above.

P = 10 brings the total nearest 108,000 (1,200 cells short, against 19,000
at P = 8), so ``tcr_pkg::LANE_SAMPLES`` is 10. The sustained output target is
then 4.5 symbols per polarization per cycle (4,500 per 1,000 cycles), an
ADC word holds 20 samples, and an output word 10 symbols. The top's own
share comes out above the plan because the loop's three gain multiplies, the
estimator's window and the derotator's 40 multiplies are larger than the
count by hand assumed, while the lane is smaller.

The project's synthesis script (``make cells``, every register kept, lanes
synthesized alone and held as black boxes at the top) then gave these counts
per module at P = 10:

======================= ======= =========== =======================
module                  cells   registers   share of its level
======================= ======= =========== =======================
``lane_capture``        2,858   1,476       16%
``lane_interp``         12,703  1,443       72%
``lane_ted``            1,837   327         10%
``lane_control``        51      21          0.3%
``tcr_lane``            17,648  3,267
``tcr_timing_loop``     9,929   1,558       30%
``tcr_phase_est``       7,454   1,283       23%
``tcr_derotator``       7,045   362         22%
``tcr_symbols``         1,694   389         5%
``tcr_deskew`` (four)   3,275   608         10%
``tcr_config``          974     272         3%
``tcr_framer``          383     141         1%
``tcr_ring_control``    313     64          1%
``tcr_scheduler``       187     52          0.6%
``tcr_clocking``        29      4           0.1%
``agung_tcr`` own       32,592  4,733
total                   103,180
======================= ======= =========== =======================

The 1,100 MHz grade
-------------------

Release 1.2 is a speed grade of release 1.1 for an ADC at 10.3 GS/s. Every
functional clock runs 10% faster, and the two keep release 1.1's ratio, so the
design does the same work in each core cycle and the RTL is release 1.1's.
The grade is a drop-in for release 1.1: the outlines of the top and the lane,
every pin and the four SRAMs stay where they are, and both levels are laid out
again inside them.

============ ========== =================== ========================================
clock        period     uncertainty         note
                        (setup, hold)
============ ========== =================== ========================================
clk_core     0.909 ns   27.3 ps, 10 ps      1.1 GHz
clk_adc0..3  1.939 ns   58.2 ps, 10 ps      515.6 MHz, 20 samples a word at P = 10
clk_test     10 ns      300 ps, 10 ps       unchanged
============ ========== =================== ========================================

At P = 10 an ADC word of 20 samples arrives every 1.939 ns, which is 10.3
GS/s a lane, and the symbol rate is 0.495 GBd for each sample of P, 4.95 GBd
per polarization. In core cycles nothing changes: a lane delivers 0.9376
blocks a cycle and the sustained output target stays at 450P symbols per
1,000 cycles (4,500 at P = 10). The bench figure at the grade's clocks is
4,500.5 by the clock ratio alone, so the grade's workload reads 4,501.

Limits that the requirements give in picoseconds stay in picoseconds: 10 ps
of hold uncertainty, the insertion and skew limits of the clock trees, and the
hold margin. Limits given as a share stay shares: setup uncertainty at 3% of
each period, hold buffers under 8% of cell area, SLVT at most 28% of cells,
the IR drop, the idle ratio, the lane's 58% utilization. Loop latencies count
cycles and stay at 14 and 16.

The top's port budgets are given in time, so they are release 1.1's: the ADC
window of 0.15 to 1.00 ns against the clk_adcN pin, 500 ps for the
configuration and status streams, 350 ps for the equalizer. The block's own
share of each port path therefore shrinks by the whole 91 ps, and by 194 ps
on the ADC inputs, where setup keeps 939 ps after the 1.00 ns maximum.

The lane's own port budgets come from the grade's flat paths. The top's side
of a boundary path is physical time (a clock-to-output, a route across the
channel, tree skew, and logic on some ports), so it does not shrink with the
period. Flat timing of the grade shows the top using at most 484 ps before any
lane input and 391 ps after any lane output but one. The top sums the four
``ted_error`` buses before its first register, which takes 554 ps.

============================================ ============ ============ ===============
lane ports                                   direction    outside      inside, setup
============================================ ============ ============ ===============
``ctl_*``, ``lane_enable``                   in           500 ps       381.7 ps
``smp_*``, ``lane_blocks``, ``lane_status``  out          500 ps       381.7 ps
``ted_error``, ``ted_valid``                 out          600 ps       281.7 ps
``adc_data``, ``adc_frame``                  in           110 to 1050  against the pin
                                                          ps
============================================ ============ ============ ===============

Crossing bounds, which are one clk_core period, and the reset bounds follow
the period to 909 ps. The grade's plan of closure and its review are in
``runs/grade-001-plan.rst``.

The low-power release
---------------------

Release 1.3 is release 1.1 at 1.0 GHz with less power at full load. The
specification estimated the block's standard cells at 48 to 58 mW and a lane
at 6.4 to 7.8 mW, and the grid and the IR budget were derived from those
figures, while the routed release 1.1 draws about 75 mW in its cells on the
sustained workload at TT. The block's full-load power sets its share of the
terminal's supply during a link window, so release 1.3 takes 10% off the
standard-cell power of each level, with the same function, workload, clocks,
outlines, pins and SRAM places, and every other target of release 1.1 still
met. It is a drop-in for release 1.1.

The goals are set on the sign-off's own figure: the bench's ``+test=workload``
run on the routed netlist with extracted wires, at TT in the functional mode,
over the whole run. A lane read 12.67 mW in release 1.1, so it may draw at
most 11.40 mW. The top's ``power_mw`` also holds the four lanes at their own
runs' power and the SRAMs at their model's clock-pin power plus 5 mW each, so
the top is judged by its own cells (``power_mw - macro_power_mw``). Release
1.0's top, whose cells release 1.1 keeps, read 66.4 mW with 42.3 mW in its
macros (run top-003), about 24.1 mW of its own, so the top's goal is at most
21.7 mW. Release 1.1's whole run of signoff-005 reads 24.33 mW there. The
SRAMs' own power rests on the kit's model and is part of neither goal, and
their clocks are not gated.

Where the power goes
~~~~~~~~~~~~~~~~~~~~

Split by class from the sign-off runs' cell tables
(``flow/lowpower/power_split.py``; release 1.1 from run signoff-005, release
1.3 from the development build's whole runs of run power-002, whose final
DEFs and power figures the clean build of run signoff-006 gave again):

======================= ========= ========= ========= =========
class (mW)              lane 1.1  lane 1.3  top 1.1   top 1.3
======================= ========= ========= ========= =========
clock root and gates    0.010     0.023     0.071     0.104
clock tree              1.517     1.053     3.171     3.087
registers               5.260     4.689     9.325     7.859
combinational logic     5.072     4.572     7.049     6.209
hold buffers            0.191     0.160     0.566     0.513
repair buffers          0.506     0.167     3.706     3.250
port buffers            0.090     0.089     0.337     0.335
leakage                 0.023     0.017     0.100     0.059
all                     12.668    10.769    24.326    21.416
======================= ========= ========= ========= =========

About half of each level is registers and the trees that clock them, and a
flop's clock pin draws about 1.13 uW at 1 GHz at TT whatever its data and its
threshold voltage. The register banks already loaded on conditions (the
lane's ticks, the FIFO's word writes, the top's advance, ticks and
configuration writes), so the levers are clock gates behind those
conditions first, then the layout.

Levers
~~~~~~

=================================== ============================================ =================================
lever                               how                                          what it saved
=================================== ============================================ =================================
clock gates at register banks       10 gates in each lane (each FIFO word, the   lane 10.769 against 12.457 mW
                                    interpolator, the detector), 24 at the top   before them (run power-002);
                                    (settings, decoder, phase estimator,         the lane's registers 0.57 mW,
                                    derotator, loop filter and lane phases,      its tree 0.29 mW, its logic
                                    acquisition, framer), each through           0.48 mW, and its repair buffers
                                    ``tcr_clock_gate`` with the bank's whole     0.34 mW
                                    load condition and ``scan_en``
                                    (``lowpower/``)
``ctl_phase[11:0]`` drivers         tied to 0, with the 48 bits of ``start_q``   96 flops at the top
                                    behind them
lane tree buffers                   up to BUFx12 below the root                  0.17 mW of tree before the gates
                                                                                 (run power-002, l1)
synthesis                           a price on switching and leakage beside      less than 0.05 mW in the lane
                                    area, SLVT 0.2% in the lane's netlist        before the gates
threshold voltage after routing     logic cells with slack, off the boundary     under 0.02 mW in the lane by its 1,344 cells' internal power; 4,998 cells at the top, not measured apart
                                    cones, to RVT while setup at SS keeps 10 ps
                                    (``flow/lowpower/vt_recovery.tcl``)
=================================== ============================================ =================================

The top keeps release 1.1's tree buffers, and the delay lines keep their
registers on their branch clocks, because either change moved the SRAM
clocks against the registers beyond the hierarchy's 100 ps of clk_core skew.

What it cost
~~~~~~~~~~~~

======================================= ======================== ========================
figure (run signoff-007)                release 1.1              release 1.3
======================================= ======================== ========================
lane setup at SS, hold at FF            +29.0 ps, +7.0 ps        +16.5 ps, +4.9 ps
top setup at SS, hold at FF             +45.9 ps, +8.8 ps        +17.1 ps, +9.3 ps
lane cell area                          3,142 um2                2,887 um2
top cell area                           6,013 um2                5,693 um2
lane clk_core insertion at SS           181.3 ps                 201.6 ps
hierarchy clk_core skew at SS           59.3 ps                  75.2 ps
flat setup at SS, flat hold at FF       +24.7 ps, +6.5 ps        +10.1 ps, +7.5 ps
======================================= ======================== ========================

The gates take the lane's registers one gate level later, which costs the
lane about 20 ps of clock insertion and the interpolator's worst paths about
10 ps of setup, and the threshold-voltage recovery then takes every path
inside a level down to its 10 ps margin at SS, which flat timing reads too.
Release 1.3 keeps a lane placed at 53.5% in release 1.1's outline, below
the 58% that sized the outline, because its netlist is smaller and the
outline is a drop-in's.

References
----------

.. [IGTR] *Experimental Research on Timing Recovery of a Differential
   Quadrature Phase Shift Keying Coherent Optical Transmission System Based
   on an Improved Gardner Algorithm*, Acta Optica Sinica 33(4), 2013. The
   other pages call it the improved Gardner timing recovery paper.

.. [FPGA] *FPGA Implementation of Clock Recovery Algorithm for Coherent
   Optical Receiver*, 2022, no. 4. The other pages call it the FPGA clock
   recovery paper.

.. [GTR] *Gardner timing recovery*, encyclopedia article.
