Interface
=========

This page gives everything that can be seen at the ports of ``agung_tcr``
and ``tcr_lane``: the signals, the configuration packets and registers, the
status packets, what each reset does, and what happens when requests meet.
Widths are given for the size P = 10 (``tcr_pkg::LANE_SAMPLES``), with the
formula where it scales. The arithmetic behind the outputs is in the
datapath page.

Top ports
---------

=================== ===== ============ ======== ===========================================================
port                dir   width        clock    meaning
=================== ===== ============ ======== ===========================================================
``clk_core``        in    1                     core clock, 1.0 GHz
``rst_core_n``      in    1            async    core reset, active low
``clk_adcN``        in    1                     forwarded clock of ADC lane N (N = 0 to 3), 468.75 MHz
``rst_adcN_n``      in    1            async    reset of ADC lane N's capture side, active low
``adcN_data``       in    16P (160)    clk_adcN 2P samples, 8-bit two's complement, sample 0 in bits 7:0
``adcN_frame``      in    1            clk_adcN the word's sample 0 starts an ADC frame
``eq_valid``        out   1            clk_core ``eq_data`` holds a new word in this cycle
``eq_data``         out   14P (140)    clk_core P/2 X symbols then P/2 Y symbols, 7-bit I above 7-bit Q
``cfg_valid``       in    1            clk_core configuration word offered
``cfg_data``        in    32           clk_core configuration word
``cfg_ready``       out   1            clk_core the word is taken in a cycle with ``cfg_valid`` high
``sts_valid``       out   1            clk_core status word offered
``sts_data``        out   32           clk_core status word
``sts_ready``       in    1            clk_core the status word is taken in a cycle with ``sts_valid`` high
``clk_test``        in    1                     scan shift clock, 100 MHz, used only while ``test_mode`` is 1
``test_mode``       in    1            static   1 selects ``clk_test`` at every clock root
``scan_en``         in    1            clk_test 1 shifts every chain and opens every clock gate
``scan_in``         in    48           clk_test chain inputs: lane n's eight chains at bits 8n+7 to 8n, the top's at 47 to 32
``scan_out``        out   48           clk_test chain outputs, in the same order
=================== ===== ============ ======== ===========================================================

The groups sit on the edges given in the integration notes (Pins by edge
and layer). In functional mode ``test_mode`` and ``scan_en`` are 0. The
chains are stitched in layout, so in the RTL ``scan_out`` is tied to 0 and
only the netlist shifts.

``eq_data`` packs symbol X0 in bits 13:0, X1 in 27:14 and so on, then Y0 from
bit 7P. Each symbol is ``{I[6:0], Q[6:0]}``, two's complement. The stream has
no ready signal, so the equalizer must take every word. ``eq_valid`` is 1
for one cycle per word, and ``eq_data`` changes only with a new word and
holds it while ``eq_valid`` is 0. A core reset clears it to 0.

The configuration and status streams move a word in every cycle in which
valid and ready are both 1. ``sts_valid`` and ``sts_data`` stay unchanged
until the word is taken, and the two words of a read answer follow each
other with ``sts_valid`` held high. A ``cfg`` word may be withdrawn before it
is taken, and only a word taken counts. With ``sts_ready`` held at 1, a read or a
write packet takes four cycles from its header to the next header.

Lane ports
----------

Every lane port except the ADC group is on the lane's north edge, and every
one is registered at the pin on both sides of the boundary.

=================== ===== ============ ======== ===========================================================
port                dir   width        clock    meaning
=================== ===== ============ ======== ===========================================================
``clk_adc``         in    1                     the ADC's forwarded clock (or ``clk_test``)
``rst_adc_n``       in    1            async    capture-side reset, active low
``adc_data``        in    16P          clk_adc  as ``adcN_data``
``adc_frame``       in    1            clk_adc  as ``adcN_frame``
``clk_core``        in    1                     core clock (or ``clk_test``)
``rst_core_n``      in    1            async    core reset, active low
``ctl_advance``     in    1            clk_core registered by the lane; the lane ticks in the next cycle
``ctl_phase``       in    24           clk_core sampled in each tick; phase of the block popped in the previous tick
``ctl_count``       in    1            clk_core 1 if that block has P outputs, 0 if P-1
``ctl_step``        in    16           clk_core ratio r of input to output samples, UQ1.15
``ctl_parity``      in    1            clk_core 0 if the block's first output is on time
``smp_valid``       out   1            clk_core ``smp_*`` and ``ted_*`` hold a new block's results
``smp_data``        out   8P/2 (40)    clk_core on-time samples of the block, slot 0 in bits 7:0
``smp_count``       out   3            clk_core number of on-time samples (P/2 - 1 or P/2)
``smp_frame``       out   1            clk_core the block is block A of a word with the frame flag
``ted_valid``       out   1            clk_core as ``smp_valid`` (the same register)
``ted_error``       out   20           clk_core Gardner error of the block, signed
``lane_blocks``     out   5            clk_core blocks made available so far, modulo 32
``lane_enable``     in    3            clk_core bit 0 opens the core gate, bit 1 the ADC gate, bit 2 clears the sticky status
``lane_status``     out   4            clk_core bit 0 ADC gate enabled, 1 ADC side in reset, 2 FIFO overflow, 3 FIFO underflow
``test_mode``       in    1            static   not used inside the lane; the top's muxes select the clocks
``scan_en``         in    1            clk_test as at the top
``scan_in``         in    8            clk_test chain inputs
``scan_out``        out   8            clk_test chain outputs
=================== ===== ============ ======== ===========================================================

The top advances a lane only while it holds a credit, the difference between
``lane_blocks`` and the advances issued (modulo 32). The count is taken from
the synchronized write pointer, so a block is in the FIFO before it is
counted. An advance with no block in the FIFO sets the underflow bit. The
FIFO holds eight words. An occupancy above eight words, seen on the core side,
sets the overflow bit. Both bits are sticky until ``lane_enable[2]``, which
the top raises at every loss of frame, at every restart of acquisition, and
during acquisition whenever a lane shows a sticky bit.

``lane_status[0]`` is the ADC gate's enable as it reaches clk_adc, returned
to clk_core through a synchronizer. It does not show a gate that a reset
holds open. ``lane_status[1]`` is the ADC side's reset as the core side sees
it. While it is 1, ``lane_blocks`` and the read pointer are held at 0,
advances are ignored, and neither sticky bit can be set.

``smp_valid`` is 1 in the cycle after each tick. All lane results update only
in ticks, so between ticks ``smp_*`` and ``ted_*`` hold the last block's
values. While the core side is in reset they read 0, except ``smp_count``,
which reads P/2.

Configuration packets
---------------------

Software writes and reads the registers with packets of 32-bit words on the
``cfg`` stream. Every packet starts with a header word:

======== ========= =======================================================
bits     field     meaning
======== ========= =======================================================
31:24    opcode    0x01 write (a data word follows), 0x02 read
23:16    tag       any value, echoed in the answer
15:8     reserved  must be 0
7:0      address   register address
======== ========= =======================================================

Each packet is answered by a status packet on the ``sts`` stream, in the
order the packets arrived:

=========== ======= =====================================================
first word  words   meaning
=========== ======= =====================================================
0x81        1       write done
0x82        2       read data; the second word is the register's value
0xE1        1       unknown opcode; only the header word was taken
0xE2        1       reserved bits not 0; a write's data word was still taken and dropped
0xE3        1       no register at this address; a write's data word was taken and dropped
0xE4        1       write to a read-only register; the data word was dropped
=========== ======= =====================================================

The answer's header word holds the code in bits 31:24, the tag in 23:16,
zero in 15:8 and the request's address in 7:0. A header with several faults
gets the first of 0xE1, 0xE2, 0xE3 and 0xE4 that applies. Each error answer
sets the one EVENTS bit of its code: 0xE1 bit 16, 0xE2 bit 17, 0xE3 and 0xE4
bit 18.

The decoder holds one answer at a time. ``cfg_ready`` is 0 while the core
is in reset and while an answer is waiting on ``sts``, so a request that
arrives while ``sts_ready`` is low waits, and nothing is lost or reordered.
A write's data word is taken as soon as its header has been, without waiting.
A register written by a packet takes its new value in the cycle after the data
word is taken, and a read returns the value in the cycle after the header is
taken.

Registers
---------

======= ============== ==== ================= ===============================================================
address name           kind reset (P = 10)    fields
======= ============== ==== ================= ===============================================================
0x00    ID             RO   0x7C52010A        bits 7:0 hold P
0x01    CONTROL        RW   0x00000001        bit 0 RUN (1 run, 0 idle); bit 1 REACQUIRE, write 1 to restart acquisition, reads 0
0x02    STATUS         RO                     bits 1:0 loop state, 3:2 power state, 7:4 marker seen per lane (0xF in align and track, 0 in every power state but run), 11:8 ADC gate enabled per lane, 15:12 ADC side in reset per lane, 16 drift trackers running
0x03    EVENTS         RW1C 0                 bits 3:0 FIFO overflow per lane, 7:4 underflow, 11:8 delay-line overflow, 12 loss of frame, 16 unknown opcode, 17 reserved bits set, 18 bad address or read-only write
0x04    NOM_STEP       RW   0x00999999        f, bits 23:0
0x05    NOM_RATIO      RW   0x00008555        r0, bits 15:0
0x06    RATE_SLOPE     RW   0x0000F21D        signed, bits 15:0
0x07    LOOP_GAIN      RW   0x00704060        bits 7:0 KP, 15:8 KI, 23:16 KD, each signed
0x08    DRIFT_HOLD     RW   0x00000400        blocks of tracking before the drift trackers run, bits 15:0
0x09    SKEW01         RO   0                 measured dB of lane 0 in bits 10:0, lane 1 in 26:16
0x0A    SKEW23         RO   0                 lanes 2 and 3 likewise
0x0B    DEPTH01        RO   0                 delay-line depth C(l) - R in words, where R is the index of the next word to be read, 8-bit two's complement, lane 0 in bits 7:0, lane 1 in 23:16
0x0C    DEPTH23        RO   0                 lanes 2 and 3 likewise
0x0D    ACQUISITIONS   RO   0                 acquisitions started since the last core reset, bits 15:0, wrapping
0x0E    SLIP01         RO   0                 the lane's output samples since the first tracking block less the NCO's, signed, lane 0 in bits 11:0, lane 1 in 27:16
0x0F    SLIP23         RO   0                 lanes 2 and 3 likewise
======= ============== ==== ================= ===============================================================

Unused bits read 0. The reset values of NOM_STEP, NOM_RATIO and RATE_SLOPE
are the integer parts of 1 - P/25 in 24 bits, 25/24 in UQ1.15 and
-(r0^2/P) 2^15, computed in ``tcr_pkg``, so at P = 10 they are 10,066,329,
34,133 and -3,555. LOOP_GAIN resets to KP 96, KI 64 and KD 112, and
DRIFT_HOLD to 1,024. The loop state reads 0 (acquire), 1 (align, lock-step
before the first tracking block) or 2 (track). In every power state but run
the loop state reads 0. The power state reads 0 (run), 1 (entering idle), 2
(idle) or 3 (leaving idle).

NOM_STEP is supported from 2^21 to 2^24 - 2^21 - 1 (2,097,152 to
14,680,063). Each block's carry is then 0 or 1 with the loop and drift terms
at their limits of 2^20 each, which the datapath's arithmetic takes for
granted. NOM_RATIO must describe the same ratio, r0 = P / (P - 1 + f / 2^24)
in UQ1.15 as at reset, because the held-window rule of the datapath page
rests on it.

The loop copies NOM_STEP, NOM_RATIO, RATE_SLOPE, LOOP_GAIN and DRIFT_HOLD when
each acquisition ends and keeps the copy until the next one. A write to any
of them while the loop is tracking therefore takes effect at the next
acquisition, and the running loop never sees a half-written value.
REACQUIRE acts only in the run power state, and a write of it in any other
state is ignored, because leaving idle starts an acquisition anyway.

ACQUISITIONS counts every REACQUIRE, every return from idle and every loss
of frame in align or track. The acquisition that follows a core reset is not
counted, and an ADC reset during acquisition prolongs that acquisition
rather than starting a new one.

EVENTS bits are set by the hardware and cleared by writing 1. When a write
clears a bit in the same cycle in which the hardware sets it, the bit stays
set. The FIFO bits are set in every cycle in which a lane reports the
condition, so a bit cleared while its lane still reports it is set again at
once. Bit 12 is set by every loss of frame and by the start of every ADC
reset, in every power state, also by an ADC reset that is still asserted
when a core reset ends, as at power-up.

Acquisition and tracking
------------------------

The loop starts in acquisition after reset, after every loss of frame, after
REACQUIRE and when it leaves idle. A loss of frame is any lane's ADC reset,
FIFO overflow or underflow, and any delay-line overflow. In acquisition every
lane is advanced as fast as its blocks arrive and its samples are discarded,
so no FIFO overflows while another lane is being reset. Acquisition ends as
the datapath page describes: every lane has shown a frame marker, and the
markers lie within 1,024 ADC samples (plus one ADC word of FIFO start offset)
of each other. The scheduler then advances all four lanes together (align),
and the loop enters tracking at the reference lane's block 32 after its
marker. The first output word follows once the delay lines have filled.
While any lane reports an ADC reset or a sticky FIFO bit, the markers seen
are cleared and acquisition cannot end. A lane clears every frame flag in
its pipeline while its ADC side is in reset, while its ADC gate is shut and
while its status shows an overflow or underflow, because the words around
such a break are not the stream that follows it. No marker from before the
break can then be paired after it.

On a loss of frame, REACQUIRE or RUN = 0, reads from the delay lines stop
at once. Words already read still leave on ``eq_data``, and every word that
leaves is a correct continuation of the stream. They are at most six (three
from the symbol buffer and the read in flight, which hold at most 17
symbols, five symbols a word, and one in each of the derotator's two stages
and the framer), and the last leaves within six cycles of the loop leaving
align or track. After the new acquisition, the stream starts
again from the new alignment.

The ADC frame must be at least 2,120 samples long: the markers' spread of
1,044 samples, plus the pairing limit of 105 blocks and the error of dB
(datapath page, Acquisition and seeding), in whole ADC words. That figure
holds while every clk_adcN edge lies within 370 ps of its even grid, at
either grade. With a shorter frame the markers of neighbouring frames can be
paired. This is an assumption about the ADC, not checked by the design.

Resets
------

Each reset pin is active low and is sampled by a two-stage synchronizer on
the free-running clock of every domain that it resets: ``rst_core_n`` by the
top and by each lane on clk_core, and ``rst_adcN_n`` by lane N on clk_adcN.
The synchronized reset rises after the second edge that samples the pin low.
As long as the pin is sampled low it also holds every clock gate of its
domain open, and it ends two cycles after that hold ends, so the registers
behind a gate that is otherwise closed still see it. All registers use a
synchronous reset, so a reset acts only while its clock runs. The top and the
four lanes release ``rst_core_n`` from separate synchronizers, so when the
release meets a sampling edge they can leave reset one cycle apart.

Counting the first edge that samples the pin as edge 1, the reset reaches
the registers of its domain on edge 3. On release the internal reset ends
after edge 4. On clk_core, ``cfg_ready`` then rises on edge 5, and the first
configuration word is taken on edge 6. On clk_adcN, the word captured on
edge 5 is the first one kept.

``rst_core_n`` is also sampled by a two-stage synchronizer on each lane's
free clk_adcN, because it restarts the write side of the lane's FIFO. The
core side must still be in reset when the cleared write pointer has come
back to it, so ``rst_core_n`` must be low for at least 16 clk_core cycles
while the ADC clocks run.

The ADC side's reset reaches clk_core through a second two-stage
synchronizer. ``lane_status[1]`` and the cleared ``lane_blocks`` therefore
appear at the lane pins on the third clk_core edge after the synchronized
ADC reset rises (after edge 2 of clk_adcN), and the top acts on them one
cycle later. On release they follow the fall of that synchronized reset in
the same way, which comes two clk_adcN cycles before the capture registers
leave reset.

The tables below give every output port and status register. ``scan_out``
carries nothing in functional mode and is left out.

rst_core_n alone
~~~~~~~~~~~~~~~~

This is ``rst_core_n`` asserted and released while every clock runs and the
ADC resets stay high, in functional mode.

.. list-table::
   :header-rows: 1
   :widths: 24 38 38

   * - port or register
     - during the reset
     - after the release
   * - ``eq_valid``
     - 0 from edge 3; a word read earlier can still leave before that
     - 0 until a new acquisition has filled the delay lines
   * - ``eq_data``
     - 0
     - 0 until the first new word
   * - ``cfg_ready``
     - 0 from edge 3
     - 1 from edge 5, then as the handshake needs
   * - ``sts_valid``, ``sts_data``
     - 0; an answer not yet taken is lost
     - answers to packets offered after the release
   * - lane ``smp_valid``, ``ted_valid``
     - 0
     - 1 after each tick
   * - lane ``smp_data``, ``smp_frame``, ``ted_error``, ``smp_count``
     - 0, but ``smp_count`` reads P/2
     - results of the first blocks of acquisition
   * - lane ``lane_blocks``
     - 0
     - counts the blocks written after the release, from 0
   * - lane ``lane_status``
     - 0
     - bits 1:0 follow the ADC side, sticky bits from 0
   * - CONTROL and the loop registers
     - not readable
     - reset values, RUN = 1
   * - STATUS
     - not readable
     - loop state 0, power state 0, then as the new acquisition proceeds
   * - EVENTS
     - not readable
     - 0, but bit 12 if an ADC reset is still asserted
   * - ACQUISITIONS, SKEW, DEPTH, SLIP
     - not readable
     - 0

Every word in the top and in the core side of the lanes is dropped: the
lane results, the delay lines, the symbol and phase stages and the framer,
as well as a packet that was half taken and an answer not yet taken.
CONTROL.RUN is 1 after the reset, so a core reset during idle returns the
block to run, with every gate open and a new acquisition. Registers that
software had changed must be written again.

The capture registers are not reset, but each lane's FIFO restarts. While
its clk_adcN synchronizer samples ``rst_core_n`` low, the lane holds the
FIFO's write pointer at 0 and its ADC gate open (also in idle), so both
pointers leave reset at 0 together and every word in the FIFO is dropped.
Counting the first clk_adcN edge that samples the pin high as edge 1, the
word captured on edge 2 is the first one written after the release. The
first block that the lane delivers is block A of that word, and the blocks
follow in order from there. ``lane_blocks`` counts from 0, the FIFO's
occupancy stays within its eight words, and no overflow or underflow is
reported, wherever the write pointer stood when the reset came. The same
holds at power-up whatever the order in which the resets are released.

rst_adcN_n alone while running
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

This is one ``rst_adcN_n`` asserted and released in the run power state, in
functional mode, with every clock running. Lane N's capture registers are
reset from edge 3 of clk_adcN, and its core side sees the reset on clk_core
as given above.

.. list-table::
   :header-rows: 1
   :widths: 24 38 38

   * - port or register
     - during the reset
     - after the release
   * - lane N ``lane_status[1]``
     - 1
     - 0
   * - lane N ``lane_status[0]``
     - unchanged (1)
     - unchanged
   * - lane N ``lane_status[3:2]``
     - held until the top clears them, and cannot be set
     - sticky as usual
   * - lane N ``lane_blocks``
     - 0
     - counts the words kept, from 0
   * - lane N ``smp_valid``, ``ted_valid``
     - 0, because advances are ignored and the lane does not tick
     - 1 after each tick
   * - lane N ``smp_data``, ``smp_count``, ``ted_error``
     - hold the last block
     - the first ticks bring out the blocks that were left in the lane's pipeline
   * - lane N ``smp_frame``
     - 0
     - 0 for the blocks that were left in the pipeline, then the flags of the words kept
   * - other lanes' ports
     - unchanged, advanced as in acquisition
     - unchanged
   * - ``eq_valid``
     - words already read, at most six, leave within six cycles of the loss of frame, then 0
     - 0 until the new acquisition has filled the delay lines
   * - ``eq_data``
     - holds the last word
     - holds it until the first new word
   * - ``cfg_ready``, ``sts_*``
     - unaffected
     - unaffected
   * - STATUS
     - bit 12+N is 1; loop state 0 from the loss of frame; bits 7:4 and 16 read 0; bits 11:8 and 3:2 unchanged
     - bit 12+N is 0; markers, loop state and bit 16 follow the new acquisition
   * - EVENTS
     - bit 12 set once, when the reset begins
     - held until software clears it
   * - ACQUISITIONS
     - one more if the loop was in align or track, unchanged if it was acquiring
     - unchanged
   * - SKEW01, SKEW23
     - hold
     - new values when the next alignment is measured
   * - DEPTH01, DEPTH23
     - hold
     - follow the new delay lines from the next m0
   * - SLIP01, SLIP23
     - hold
     - cleared at the next m0

Lane N drops every word in its FIFO and every word captured from edge 1 of
the reset on, because both FIFO pointers return to 0. The word captured on
edge 5 after the release is the first one kept. The blocks already inside
the lane's interpolator and detector stay in its registers, but the ADC
side's reset, as the core side sees it, clears every frame flag among them
and ``smp_frame``. They leave on ``smp_*`` in the lane's first ticks after
the release with ``smp_frame`` at 0, so the acquisition counts them as
blocks without a marker, and the first marker that it can pair is one of a
word kept after the release.

The loop sees the reset one cycle after the lane pins. If it was tracking,
the lock-step scheduler stops, because lane N has no credit, and the loop
returns to acquisition with a loss of frame. Delay-line reads stop at once,
and the words in the rings are abandoned. The top clears every lane's sticky
bits, and from then on each of the other lanes is advanced as its blocks
arrive and its samples are discarded, so their ADC sides keep capturing and
none of their FIFOs overflows. The configuration logic and both streams are
not involved, and the register values are kept. The loop acquires again once
lane N is out of reset and every lane has shown a new marker.

rst_adcN_n alone in idle
~~~~~~~~~~~~~~~~~~~~~~~~

In idle every lane's ADC gate and core gate and the top's gates are closed,
the FIFOs have been drained and ``eq_valid`` is 0. The reset holds lane N's
ADC gate open while the pin is sampled low, so its capture side is reset.
The ADC side's reset, seen on the free clk_core, also holds the lane's core
gate open, so the FIFO's read side clears and the lane reports the reset.
It holds the top's loop gate open too, so that the scheduler clears the
lane's credit count.

.. list-table::
   :header-rows: 1
   :widths: 24 38 38

   * - port or register
     - during the reset
     - after the release, until leaving idle
   * - lane N ``lane_status``
     - bit 1 is 1, bit 0 is 0
     - bit 1 returns to 0 as in operation, bit 0 stays 0
   * - lane N ``lane_blocks``
     - 0
     - 0
   * - lane N ``smp_*``, ``ted_*``
     - hold, valid 0
     - hold, valid 0
   * - ``eq_valid``, ``eq_data``
     - 0, and the last word
     - unchanged
   * - ``cfg_ready``, ``sts_*``
     - unaffected
     - unaffected
   * - STATUS
     - bit 12+N is 1; power state 2
     - bit 12+N returns to 0; power state 2
   * - EVENTS
     - bit 12 set once
     - held until software clears it
   * - ACQUISITIONS, SKEW, DEPTH, SLIP
     - unchanged
     - unchanged

When the capture side leaves reset, its ADC gate closes again and no word is
written. The lane's core gate stays open while ``lane_status[1]`` is 1, so
the status register takes the end of the reset one clk_core cycle after the
synchronized reset falls, as in operation, and the gate closes in the next
cycle. The top's loop gate, which opens on that bit, closes two cycles after
it falls, and the block is fully idle again. No acquisition starts in idle,
so ACQUISITIONS does not count the reset.

What the testbench checks
~~~~~~~~~~~~~~~~~~~~~~~~~

The runs of ``tb/agung_tcr_tb.sv`` check these resets from the top's ports.
Sign-off allows twelve runs, so ``reset_core_late`` and ``reset_core_wrap``
are played after ``reset_core`` in one run, and ``reset_stale`` after
``reset_adc0``. The bench sees only ports, which the RTL and both levels'
netlists have alike, so sign-off's gate simulations make every check below
too.

* ``reset_core``: from six cycles after the assertion ``cfg_ready``,
  ``sts_valid`` and ``eq_valid`` are 0, and no configuration word is taken
  from two cycles after it. No output word may appear from three cycles
  after the assertion until the new stream starts. A read that waits from
  inside the reset must be taken within eight cycles of the release. Twenty
  cycles later SLIP01 and SLIP23 read 0, STATUS bits 3:1 read 0,
  ACQUISITIONS reads 0 or 1, the writable registers and ID read their reset
  values, and every EVENTS bit reads 0. Bit 12 is left out when an ADC reset
  is asserted at the release or ended less than 40 cycles before it. The
  stream after the release is checked word for word.
* ``reset_core_late``: the ``reset_core`` case with the release 24 cycles
  later, where every lane's write pointer stands 12 words past a multiple of
  16. The checks are those of ``reset_core``, so EVENTS bits 3:0 and 7:4
  must read 0 after the release and in the new stream.
* ``reset_core_wrap``: 18 core resets of 22 to 54 cycles, one ADC frame
  apart. When they come, the write pointer stands at each of the 16 places of
  its wrap in turn, counted from the first word written after the last
  restart. Sixteen releases are placed so that the marker of the earliest
  lane (lane 1) is on the first word written after the release (the word of
  edge 2), and two so that it is on the word of edge 1, which must not be
  written. In every case one word more or less changes the pairing, so the
  first word of each new stream shows which word the lanes delivered first.
  The release read is EVENTS, taken on edge 6, and it must read 0. STATUS is
  read right behind it and must show loop state 0 or 1, power state 0, no
  lane in reset and bits 31:16 at 0. The reset values, and each new
  stream word for word, are checked as in ``reset_core``.
* ``reset_adc0`` to ``reset_adc3``: STATUS read 20 cycles after the
  assertion must show the lane's bit 12+N and bits 11:8 and nothing else. A
  STATUS read made just before the reset must be answered with the value it
  found. No output word may appear from 200 cycles after the reset until the
  new stream starts, and every word before that must continue the old one.
  In the new stream EVENTS bit 12 must be set and the other lanes' overflow
  bits and every underflow and delay-line bit must be 0, ACQUISITIONS must
  have counted the acquisition, and SKEW, DEPTH and SLIP must fit the new
  alignment.
* ``reset_stale``: lane 0's ADC is reset for eight words, four words after
  its marker word, while the loop tracks. The lane holds about nine blocks
  between its FIFO and ``smp_frame``, so the marker block is still inside
  when the reset arrives. The other lanes' markers of that frame come after
  the release and within 1,024 samples of it, so a marker counted in the
  lane's first ticks would pair with them. The new stream must be the one
  that pairs the next frame, and SKEW must match that pairing.
* ``idle`` and ``capture``: lane 1's and lane 0's ADC resets in idle. Forty
  cycles after the release STATUS must show no lane in reset, power state 2
  and every ADC gate bit at 0. ``capture`` also runs an ADC reset whose first
  kept word carries the marker that the next acquisition pairs.
* ``idle_stale``: eleven idle entries, with lane 0's marker edge from 2 ns
  before the RUN = 0 write to 8 ns after it and the other lanes' next
  markers 60 cycles into the acquisition after idle. Every new stream must
  be the one that pairs the markers after idle.
* ``config`` with ``+variant=test_mode``: STATUS, the FIFO's sticky bits and
  their clearing around ADC resets and a core reset, with ``clk_test`` at
  every root.

Two checks of the RTL alone look inside the design, which sign-off's bench
must not do:

* ``tests/idle_gate``: lane 1's ADC reset in idle must set ``lane_status[1]``
  at the lane pin within 16 cycles and open the top's loop gate. After the
  release the bit must fall within 16 cycles and stay 0, the loop gate's
  enable must be 0 from the first edge after the fall, and the loop clock
  must take no edge from the second edge after the fall on.
* ``tests/xcheck``: no control output is unknown after reset, also with the
  ADC resets pulsed before clk_core starts.

The bench does not check these:

* the lane ports themselves, which it sees only through STATUS, EVENTS and
  the stream, and the exact cycles given above, for which it allows windows
  of a few cycles, and of 200 cycles after an ADC reset. The loop gate and
  the lane's status pin are checked by ``tests/idle_gate`` on the RTL only,
  not on a netlist;
* the value of ``eq_data`` during and after a core reset;
* an ADC reset that starts during acquisition, which ACQUISITIONS must not
  count (after power-up the bench accepts 0 or 1), a core reset during idle,
  and any reset during a power transition;
* the order of the resets at power-up. Every case releases ``rst_core_n``
  before the ADC resets.

Power states
------------

The power-state sequencer in ``tcr_config`` alone drives the clock-gate
enables. CONTROL.RUN = 0 asks for idle and 1 for run.

Entering idle:

1. The loop stops tracking, reads from the delay lines stop, and the
   scheduler keeps advancing every lane that has a block, discarding its
   samples.
2. Each lane's ADC gate enable is cleared. The sequencer waits until every
   lane reports its ADC gate enable cleared (``lane_status[0]``), so no more
   words can arrive.
3. After the last acknowledgement the scheduler goes on draining for 16
   cycles, so that the words still crossing the synchronizers are read too,
   and then stops. After another 32 cycles the lanes' core gates close, and
   four cycles later the top's gates. The sequencer counts these cycles and
   does not test the FIFOs or the valids; the 48 cycles are what empties them.

Leaving idle reverses the order: the top's gates, the lanes' core gates (each
step four cycles), the ADC gates (waiting for every lane's acknowledgement),
and then a new acquisition. Words read before step 1 still leave, at most
six within six cycles, and then ``eq_valid`` stays 0 until the new
acquisition has filled the delay lines. A write of RUN during a transition is held and acted
on when the transition ends. STATUS reads power state 1 from the write of
RUN = 0 until the top's gates close and 2 from then on. Leaving idle it reads
3 until every lane has acknowledged its ADC gate, then 0.

The word that a lane captures on the last clk_adcN edge before its ADC gate
closes is not written then. It is written on the first edge after the gate
opens again, as the first word after idle, without its frame flag, and is
read and discarded in the acquisition like the rest. The lane also clears
the frame flags of the blocks left in its pipeline while its ADC gate is
shut, so neither the held word nor those blocks carry a frame flag into the
acquisition after idle. An ADC reset in idle drops the held word.

Top-internal boundaries
-----------------------

These are the unit boundaries inside ``agung_tcr``, all on clk_core.

====================== ============================== ===========================================================
signal                 from, to                       meaning
====================== ============================== ===========================================================
``sched_mode[1:0]``    tcr_config, tcr_scheduler      0 stop, 1 run (acquisition or lock-step as the loop says), 2 flush (every lane on its own)
``loop_lockstep``      tcr_timing_loop, scheduler     1 in align and track
``tick[3:0]``          tcr_scheduler, loop            each lane's tick cycle (its advance delayed by two)
``restart``            tcr_config, loop               REACQUIRE, or leaving idle: start an acquisition
``loss_of_frame``      loop                           pulse; the loop restarts acquisition and clears the lanes' status
``epoch_start``        loop, deskew and estimator     pulse at the first tracking block m0; restarts the estimator and loads the delay-line start indices
``smp_*`` registered   loop, deskew l                 the lane's on-time samples, registered at the top input (tick 8), with a flag for blocks from m0 on
``sfirst[l]``          loop, deskew l                 symbol index of lane l's first on-time sample at m0
``ring_read``          deskew control, symbols        read of word R from all four rings; data one cycle later
``sym_ready``          tcr_symbols, deskew control    a read result can be taken in the cycle after the next read
``word_valid``, data   symbols, estimator, derotator  P symbols per word
====================== ============================== ===========================================================
