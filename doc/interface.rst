Interface
=========

This page gives everything that can be seen at the ports of ``agung_tcr``
and ``tcr_lane``: the signals, the configuration packets and registers, the
status packets, and what happens when requests meet. Widths are given for the
size P = 10 (``tcr_pkg::LANE_SAMPLES``), with the formula where it
scales. The arithmetic behind the outputs is in the datapath page.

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

The lane, adc, eq and configuration groups sit on the edges given in the
specification. In functional mode ``test_mode`` and ``scan_en`` are 0.

``eq_data`` packs symbol X0 in bits 13:0, X1 in 27:14 and so on, then Y0 from
bit 7P. Each symbol is ``{I[6:0], Q[6:0]}``, two's complement.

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
``ted_valid``       out   1            clk_core as ``smp_valid``
``ted_error``       out   20           clk_core Gardner error of the block, signed
``lane_blocks``     out   5            clk_core blocks made available so far, modulo 32
``lane_enable``     in    3            clk_core bit 0 opens the core gate, bit 1 the ADC gate, bit 2 clears the sticky status
``lane_status``     out   4            clk_core bit 0 ADC gate open, 1 ADC side in reset, 2 FIFO overflow, 3 FIFO underflow
``test_mode``       in    1            static   as at the top
``scan_en``         in    1            clk_test as at the top
``scan_in``         in    8            clk_test chain inputs
``scan_out``        out   8            clk_test chain outputs
=================== ===== ============ ======== ===========================================================

The top advances a lane only while it holds a credit, the difference between
``lane_blocks`` and the advances issued (modulo 32). The count is taken from
the synchronized write pointer, so a block is in the FIFO before it is
counted. An advance with no block in the FIFO sets the underflow bit. The
FIFO holds eight words. An occupancy above eight words, seen on the core side,
sets the overflow bit. Both bits are sticky until ``lane_enable[2]``.
While the ADC side is in reset, ``lane_status[1]`` is 1, ``lane_blocks``
is held at 0, the read pointer is held at 0 and advances are ignored.

``smp_valid`` is 1 for one cycle after each tick in which the output
registers were written, so at most one cycle in two when ticks are spaced,
and in every cycle at full rate.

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
zero in 15:8 and the request's address in 7:0.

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
address name           kind reset             fields
======= ============== ==== ================= ===============================================================
0x00    ID             RO   0x7C5201P         bits 7:0 hold P
0x01    CONTROL        RW   0x00000001        bit 0 RUN (1 run, 0 idle); bit 1 REACQUIRE, write 1 to restart acquisition, reads 0
0x02    STATUS         RO                     bits 1:0 loop state, 3:2 power state, 7:4 marker seen per lane, 11:8 ADC gate open per lane, 15:12 ADC side in reset per lane, 16 drift trackers running
0x03    EVENTS         RW1C 0                 bits 3:0 FIFO overflow per lane, 7:4 underflow, 11:8 delay-line overflow, 12 loss of frame, 16 unknown opcode, 17 reserved bits set, 18 bad address or read-only write
0x04    NOM_STEP       RW   1 - P/25 (24 bit) f, bits 23:0
0x05    NOM_RATIO      RW   25/24 in UQ1.15   r0, bits 15:0
0x06    RATE_SLOPE     RW   -(r0^2/P) 2^15    signed, bits 15:0
0x07    LOOP_GAIN      RW   KP 96, KI 64,     bits 7:0 KP, 15:8 KI, 23:16 KD, each signed
                            KD 112
0x08    DRIFT_HOLD     RW   1024              blocks of tracking before the drift trackers run, bits 15:0
0x09    SKEW01         RO                     measured dB of lane 0 in bits 10:0, lane 1 in 26:16
0x0A    SKEW23         RO                     lanes 2 and 3 likewise
0x0B    DEPTH01        RO                     delay-line depth C(l) - R in words, lane 0 in bits 7:0, lane 1 in 23:16
0x0C    DEPTH23        RO                     lanes 2 and 3 likewise
0x0D    ACQUISITIONS   RO   0                 acquisitions started since reset, bits 15:0, wrapping
0x0E    SLIP01         RO   0                 output samples lane 0 (bits 11:0) and lane 1 (27:16) gained on the NCO since the first tracking block, signed
0x0F    SLIP23         RO   0                 lanes 2 and 3 likewise
======= ============== ==== ================= ===============================================================

The exact reset values of NOM_STEP, NOM_RATIO and RATE_SLOPE are the
integer parts of the formulas, in ``tcr_pkg``. The loop state reads 0
(acquire), 1 (align, lock-step before the first tracking block) or 2 (track).
The power state reads 0 (run), 1 (entering idle), 2 (idle) or 3 (leaving
idle).

The loop copies NOM_STEP, NOM_RATIO, RATE_SLOPE, LOOP_GAIN and DRIFT_HOLD when
each acquisition ends and keeps the copy until the next one. A write to any of them while the loop is tracking therefore takes effect
at the next acquisition, and the running loop never sees a half-written
value. EVENTS bits are set by the hardware and cleared by writing 1. Bit 12 is set
by every ADC reset, also by one that is still asserted when a core reset ends,
as at power-up. When a
write clears a bit in the same cycle in which the hardware sets it, the bit
stays set.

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

On a loss of frame, reads from the delay lines stop at once. Words already
read still leave on ``eq_data``, and every word that leaves is a correct
continuation of the stream. After the new acquisition, the stream starts
again from the new alignment.

The ADC frame must be longer than 2,048 samples, twice the skew limit, so
that markers of different frames cannot be paired. This is an assumption about
the ADC, not checked by the design.

Resets
------

Each reset is synchronized in every domain that it resets, and held for two
cycles after the clock gates of its domain have opened. Every clock gate of a
domain is open while that domain's reset is asserted, so the registers behind
it see the reset whatever the power state.

=============== ============================================================
reset           effect
=============== ============================================================
``rst_core_n``  every clk_core register of the top and of all four lanes
                returns to its reset value, including the registers and
                the power state (run). ``cfg_ready`` and ``sts_valid`` are 0,
                ``eq_valid`` is 0, and no advance is issued. After release the
                loop starts an acquisition.
``rst_adcN_n``  the capture registers and FIFO write pointer of lane N. The
                lane drops every word while in reset, reports
                ``lane_status[1]``, and the top starts a new acquisition
                (a loss of frame). The other lanes keep running and are
                drained. Configuration and status are not affected.
=============== ============================================================

No port accepts a transfer while the logic behind it is in reset:
``cfg_ready`` is 0, ADC words are dropped, and lane advances are ignored.
The first cycle after a reset ends is a normal cycle: a configuration word
offered then is taken, and an ADC word captured then is kept.

Power states
------------

The power-state sequencer in ``tcr_config`` alone drives the clock-gate
enables. CONTROL.RUN = 0 asks for idle and 1 for run.

Entering idle:

1. The loop stops tracking, reads from the delay lines stop, and the
   scheduler keeps advancing every lane that has a block, discarding its
   samples.
2. Each lane's ADC gate enable is cleared. The sequencer waits until every
   lane reports its ADC gate closed, so no more words can arrive.
3. After the last acknowledgement the scheduler goes on draining for 16
   cycles, so that the words still crossing the synchronizers are read too,
   and then stops. After another 32 cycles, with every FIFO empty and every
   valid low, the lanes' core gates close, and then the top's gates.

Leaving idle reverses the order: the top's gates, the lanes' core gates, the
ADC gates (waiting for every lane's acknowledgement), and then a new
acquisition. Words read before step 1 still leave within a few cycles, and then
``eq_valid`` stays 0 until the new acquisition has filled the delay lines. A write of RUN during a transition is held and acted
on when the transition ends.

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
