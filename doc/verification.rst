Verification plan
=================

The reference model in ``model/`` follows the datapath page bit for bit. It
writes the stimulus and the expected output of each bench run into
``tests/cases/``, and the files there are generated: ``make cases`` rebuilds
them with ``model/gen_cases.py``. The self-checking testbench in ``tb/`` is
written from the specification alone. It drives the stimulus, applies the
events, checks every output word against the model's, and checks the
configuration and status streams against the interface page.

Case files
----------

Each run named ``+test=NAME`` reads the folder ``tests/cases/NAME/``, and
``+then=LATER`` plays the cases named in LATER (separated by commas) after
it in the same run. All files are for ``$readmemh``, one value per line.

================ ===================================================================
file             lines
================ ===================================================================
``meta.hex``     32-bit values: 0 ADC words per lane, 1 expected words, 2 events,
                 3 core cycles to run, 4 and 5 the first and last core cycle of the
                 throughput window (0 if none), 6 the clk_adc period in ps, 7 P
``adcN.hex``     one ADC word per clk_adc cycle of lane N from time 0, as
                 ``{3'b0, frame, data}`` (4P+1 hex digits)
``events.hex``   64-bit values ``{kind[15:0], arg[15:0], time[31:0]}`` in time order
``expected.hex`` one output word per line, ``{segment[3:0], eq_data}``
================ ===================================================================

All four ADC clocks start at time 0 with the same phase, so the words of the
four lanes reach the core in the same cycles and the lock-step pairing is the
one the model computes. The clk_core period is the bench's ``+period_ns``.

Event kinds, with ``time`` in core cycles for kinds 1 to 7 and in clk_adc
cycles (the word index) for kinds 8 to 10, and in blocks for kind 11:

==== ================================================================
kind meaning
==== ================================================================
1    assert ``rst_core_n`` (low); ``arg`` names the register read at the
     release (ID if 0)
2    release ``rst_core_n``
3    configuration write: ``arg`` is the address, the next event line holds
     the data in its low 32 bits (kind 0)
4    CONTROL.RUN = 0 (enter idle), as a configuration write
5    CONTROL.RUN = 1 (leave idle)
6    REACQUIRE
7    from this cycle on, no output word may appear until the next segment
8    assert ``rst_adcN_n`` of lane ``arg``
9    release ``rst_adcN_n`` of lane ``arg``
10   hold clk_adc low for ``arg`` cycles before the edge that captures
     word ``time`` (once in a case)
11   from this block on lane ``arg``'s delay line may overflow, and the
     stream may stop
==== ================================================================

A later case of a run starts on a falling edge of clk_core with every reset
asserted and clk_adc restarting low, which is the phase of time 0, so the
pairing still holds. The design keeps the state that the case before left,
as it would after any other start.

Segments
--------

Each acquisition gives one segment of the expected stream. A segment may end
early, because a loss of frame or an idle entry stops the reads at a moment
that depends on the cycle timing: the bench checks each segment as a prefix,
and every word that appears must equal the next expected word. A word that
matches the next segment's first word starts that segment. Words outside any
segment, and words after a kind-7 event before the next segment, are
failures.

Runs
----

================= ==============================================================
run               purpose
================= ==============================================================
workload          sustained traffic after lock; prints ``FIGURE symbols_per_kcycle``
                  and ``FIGURE samples_per_cycle``; the power workload
idle, then        idle entered at full load, ADC clocks running, then run again (R8,
capture           R17), with lane 1's ADC reset in idle; then the capture case on
                  lane 0: an ADC reset in idle, and an ADC reset whose first kept
                  word carries the frame marker that the next acquisition pairs,
                  with clk_adc held low for 16 cycles just after that word's edge
reset_core        ``rst_core_n`` alone in mid-traffic, and a configuration access in
                  the first cycle after it (R7)
reset_adc0 .. 3   each ``rst_adcN_n`` alone in mid-traffic at the skew limit (R7)
skew, then reach  1,024 ADC samples of skew, a lane started late and a drift ramp (R3);
                  then the reach case, whose drifts take lane 0's delay line to an
                  overflow and a new acquisition
drift             fixed lane drifts of 0.1 and 0.5 output samples (R2)
phase, then taps  the phase and loop-output case of R1, with a +50 ppm symbol offset;
                  then the taps case: clipped full-scale samples, and NOM_RATIO at
                  0.75, 1.6, 1.95, 0.3, 0.52, 0.05, 0.14, 0.9, 0.35, 0.57 and 1.3
                  in eleven acquisitions, the last with RATE_SLOPE at -32,768 and
                  KI at 127, then a twelfth at the nominal ratio with KD at -80
                  and the drift trackers running after 100 blocks
config            packets with ``sts_ready`` held low, malformed and unknown packets
config, test mode the config case with ``+variant=test_mode``: ``test_mode`` is 1,
                  the design follows clk_test and ignores clk_core, and the status,
                  FIFO overflow and underflow and sticky clearing are checked
                  around ADC resets and a core reset
================= ==============================================================

Release 1.1 plays four more cases, after ``reset_core``, ``reset_adc0`` and
``capture`` in the same runs (``eco/04-bench-cases.patch`` and
``eco/06-bench-idle-stale.patch``), and ``tests/idle_gate``:

================= ==============================================================
run               purpose
================= ==============================================================
reset_core_late   ``reset_core`` with the release 24 cycles later, where every
                  write pointer stands 12 words past a multiple of 16 (R18)
reset_core_wrap   18 core resets, one frame apart, with the write pointer at each
                  of its 16 places, each with an EVENTS read in the first cycle
                  after the release (R18)
reset_stale       lane 0's ADC reset four words after its marker (R20)
idle_stale        eleven idle entries with lane 0's marker edge from 2 ns before
                  the RUN = 0 write to 8 ns after it, frames of 4,000 samples,
                  lane 0 forty words behind the others, and the other lanes'
                  next markers 60 cycles into each acquisition after idle
idle_gate         RTL alone: the lane's status pin and the loop gate after an
                  ADC reset in idle (R19)
================= ==============================================================

The taps case puts the interpolator outputs on tap bases that the nominal
ratio never selects. For example, r = 0.75 puts output 2 on base 0, r = 1.6
output 6 on base 8 and r = 1.95 output 5 on base 9, and together with the
other runs every output meets every base that it can select. At the larger
ratios the last outputs of a block lie past the held window and take the
clamped base P, so the model's held-window assertion is off for this case
alone, and every output word is still checked bit for bit. In the eleventh
acquisition the ratio moves by several steps from one block to the next, so a
lane that took its ratio multiples outside its ticks would use a ratio one
block early. The twelfth runs the drift trackers with a negative KD, whose
sign the loop's copy of LOOP_GAIN must keep.

In idle the bench reads STATUS after every ADC reset that is released there.
In release 1.0 the lane's core branch was gated again in the cycle in which
its reset ended, so STATUS showed that ADC side in reset until leaving idle,
and the 1.0 bench expects that. The 1.1 bench expects the bit back at 0. In the
second reset of the capture case, a FIFO that counted the stalled word
before writing it would hand over stale data in its place. The lane would
then miss the marker, and the next acquisition would pair other frames.

The loop latencies are measured by ``tests/latency``, which looks inside the
design, and the four-state check after reset by ``tests/xcheck`` (with
``+adc_first`` the ADC resets come and go before clk_core starts).

Checks after layout
-------------------

Some cases can only be shown on the built clock trees. The ADC capture hold
(R16) is checked at SS as well as FF: the clk_adc arrival at the capture
registers, through the top's root mux and the lane's gate, must stay below
the 150 ps minimum input delay less the data path's own delay and the flop's
hold time, and the hold slack of every ADC input must be positive at both
corners in the sign-off timing runs. The clk_core and clk_adc insertion and
skew targets, the hold-buffer record, the idle power ratio and the summed IR
drop are measured by the project's own scripts on the routed databases.

RTL freeze
----------

The RTL is frozen at commit ``2f33749``, the last commit that changed ``rtl/``.
At the freeze the bench passed all eleven runs of the time bit for bit against
the model,
coverage reaches 99.1% of lines and 97.5% of branches at the top and 100% of
both in the lane, and the routed lane passes its whole sign-off but for the
mutant score, which is a matter of the bench. From here on an RTL change
needs a reason from a report, a review case or a failing test, and is
recorded in ``runs/`` with it. Coverage joins the sign-off checks that CI
runs at both levels.

Mutant draws
------------

The sign-off's mutant check draws 30 mutants over all modules and 20 more in
control logic, and the bar is 26 and 14. With the taps and capture cases the
lane catches 28 of 30 and 20 of 20 at the default draw, and 28 of 30 at seeds
1 and 2. The top's figures below come from the runs with the reach case.
Seeds 1 and 2 are not the sign-off's draw, and a draw below the bar is listed
here as a miss.

======= ============= ============= ===========================
draw    all modules   control logic without the reach case
======= ============= ============= ===========================
default 29 of 30      20 of 20      29 of 30 and 20 of 20
seed 1  26 of 30      17 of 20      25 of 30 and 17 of 20
seed 2  25 of 30      19 of 20      25 of 30 and 19 of 20
======= ============= ============= ===========================

Seed 2 stays one below the bar. Every survivor left in the three draws is
listed below with its reason.

On release 1.1 (``signoff/agung_tcr_eco.toml``, with the ECO's patched RTL
and its three more cases) the top catches 29 of 30 and 20 of 20 at the
default draw (run signoff-002), 26 of 30 and 17 of 20 at seed 1 and 25 of 30
and 19 of 20 at seed 2, from runs of the mutant check alone on the ECO
build. The patched lane files change the draws a little: seed 1 then leaves
two lost resets of the Farrow and detector registers of an output that the
top discards after a core reset, and the reach case still catches the
delay-line overflow input. Seed 2 leaves the same six survivors as on 1.0.

Delay-line overflow
~~~~~~~~~~~~~~~~~~~

The skew run plays the reach case after the skew case. Its acquisition pairs
the lanes at the skew limit (dB of 102 for lane 0), so lane 0's delay line
starts about 63 words deep. From then on lane 0's delay falls and lane 3's
grows by 0.017 output samples a block each, and the drift trackers follow
with KD = 127 and DRIFT_HOLD = 16. After 30,693 blocks lane 0 fills more than
126 words ahead of the read index, with the lanes about 2,100 ADC samples
apart. That is a loss of frame. The bench then expects the stream to stop
and to start again with the next acquisition, checked word for word, EVENTS
to read bit 8 and bit 12 and no other delay-line bit, and ACQUISITIONS to
count one more. With the acquisition's delay-line overflow input held at 0,
the loop stays in tracking with its reads blocked, and the second segment
never starts.

A drift tracker follows at most about 0.02 output samples a block, because
its loop delay of 14 blocks bounds its gain and the detector's slope bounds
its reach. Moving two lanes 1,000 output samples apart therefore takes some
30,000 blocks, and the case runs 34,800 cycles. The skew run now takes about
0.9 s instead of 0.3 s, and the twelve runs about 4.6 s instead of 4.0 s.

The specification does not give the cycle in which a read is made. The model
reads a word as soon as R + 2 <= C(l), and the design stands one read behind
it most of the time, so its overflow can come from the first block in which
the lanes fill 125 words apart, 186 blocks before the model's. The case
marks that block with an event of kind 11, which names the lane in ``arg``.
From that event on the stream may stop, and EVENTS must show the lane's
overflow and a loss of frame. In the run the design stopped 171 words before
the model's last word. Frames of 8,200 samples make the next acquisition pair
the same markers wherever in that span it starts.

Survivors
~~~~~~~~~

* Equivalent by construction: a Farrow ``t_q`` or ``mu_q`` reset value that
  is multiplied by the other, which resets to 0 (seeds 1 and 2), a forced
  LSB that cannot change the derotator's ``> 63`` compare (seed 1), and an
  SRAM write-data reload on the edge where the SRAM takes it (seed 2).
* A reset value of the interpolator's ``first_q``, seen only in the first
  blocks after a core reset, which the top discards during acquisition
  (seed 1).
* A delay-line gate held open by its enable (default, seed 1) or by its test
  enable taking the inverted ``scan_en`` (seed 2), and the symbol-path gate
  held open by its enable (seed 2). In idle no read, write or word is
  pending, so every register behind these gates keeps its value whether it
  is clocked or not, and only idle power changes. The bench measures no
  power. It checks the lanes' ADC gates in idle through STATUS bits 11:8, but
  no register reports the top's gates, and the sign-off's design check fails
  a bench that reads a signal inside the design (``bench/inside``, seen on a
  scratch copy of the bench).
* The lane's core reset stretch cut short in one lane: ``stretch_q[1]`` at 0,
  so the reset ends with the gate hold (seed 1), one cycle shorter (seed 1),
  and a reset that lifts for the cycle after edge 2 and returns for one
  (seed 2). The
  interface page lets the top and a lane leave reset one cycle apart, and the
  top's own reset, which still ends after edge 4, holds ``ctl_advance`` at 0,
  so the lane cannot tick early. What the stretch guarantees, that registers
  behind a closed gate see the reset, shows only at the lane's pins.
* The marker count's saturation value, which differs only after 1,919 blocks
  without a marker, where the skew limit already rejects every pairing
  (seed 1).
* The loop output at the integrator's lower limit with a P term of 0 or more
  (seed 2). With KP and KI both positive the sum passes the lower limit only
  on a negative increment, so E is negative and the P term is too, and the
  branch needs KP <= 0 or KI < 0. In the model neither held the integrator
  at its limit. With KP = 0, or KI negative, offsets of 0.02 to 0.066 output
  samples a block and slow frequency ramps moved it to a fifth of its range
  at most in 4,000 blocks. A ramp with KP = 96 and KI = 127 took it to the
  limit, but with the P term negative.

Known weaknesses
----------------

Release 1.0 had four faults against the reset and idle rules, found by
probes of the RTL bench and by reading the RTL. Release 1.1 fixes them by
the ECO of ``eco/`` (design review R18 to R20 for the first three), and each
now has a run that fails on release 1.0 and passes on 1.1:

* A core reset alone could raise a FIFO overflow event, because the ADC side
  kept writing while ``rst_core_n`` was low and the read side restarted at
  slot 0. ``reset_core_late`` fails on 1.0 with EVENTS reading 0x0F after
  the release, and ``reset_core_wrap`` covers release points across one
  whole wrap of the write pointer.
* After an ADC reset in idle, the lane's ADC-reset status bit stayed set and
  kept the top's loop gate open until idle ended. The ``idle`` run's STATUS
  read after the release and ``tests/idle_gate`` fail on 1.0.
* Blocks left in a lane's pipeline when its ADC reset was asserted came out
  after the release with their frame flags, and the acquisition could pair a
  stale marker. ``reset_stale`` fails on 1.0 with a misaligned stream.
* A frame flag inside a lane when idle began (in the pipeline, or on the
  word held in the capture register while the ADC gate was shut) was
  counted as a marker after idle and paired with the other lanes' new
  markers. ``idle_stale`` fails without ``eco/05-idle-clears-frame-flags.patch``
  with lane 0 misaligned after the first idle entry, at both clock sets.

The patch also clears the pipeline's flags while a lane's status shows a
FIFO overflow or underflow, whose words are out of order. No case drives a
FIFO overflow or underflow into a stale marker, so that part rests on
reading the RTL.

The bench still does not play a power-up with the ADC resets released before
``rst_core_n``, which 1.1 allows. A core reset alone with the ADC sides
writing is the same case for the FIFO and is covered.

One more weakness was found by reading the RTL and the datapath page, and is
not simulated. The acquisition's marker counts saturate at 2,047 blocks. With
frames longer than about 20,000 samples, two lanes skewed beyond the
1,024-sample limit could then read equal saturated counts and be paired,
which the interface page's skew rule forbids. The cases use frames of at
most 8,200 samples.

The 1,100 MHz grade
-------------------

The grade runs clk_core at 909 ps and every clk_adc at 1,939 ps. The ratio of
the two stays within 0.01% of release 1.1's, so the design does the same work
in each cycle. The bench takes the clk_adc period from ``meta.hex``, so
release 1.1's cases played at 909 ps still run clk_adc at 2,133 ps, give
4,091 symbols per 1,000 cycles, and the ``reset_core`` run fails. The grade therefore
has cases of its own in ``tests/cases/grade_1100/``, which ``make
cases-1100`` writes with ``model/gen_cases.py --core-ps 909 --adc-ps 1939``.
Each file's first line names that command. With the default periods of 1,000
and 2,133 ps the script writes release 1.1's cases byte for byte.

Every quantity that follows from the periods is taken from these options: the
conversions between core cycles, ADC words and blocks, the events timed in ps,
the clk_adc period in ``meta.hex``, and the channel's word rate. The word rate
scales with clk_adc from 468.75 MHz at 2,133 ps, which gives 515.65 MHz at
1,939 ps, so a carrier offset turns the carrier a little less per sample.

The reach case needs one change beyond the periods. A small change in the
drift tracker's lag moves its overflow by hundreds of blocks, and at the
grade the span in which the design may see it (blocks 31,344 to 31,527) holds
lane 0's marker at block 31,460, so the next acquisition could pair either of
two frames. The model now starts the drift ramp at the first of blocks 400,
500, 600 and 700 whose overflow span is clear of a marker. Release 1.1 keeps
block 400. The grade takes block 500, with its overflow span at blocks 30,763
to 30,951.

The run list is release 1.1's, and the grade's design files add
``+case_root=tests/cases/grade_1100`` to every run: ``workload``, ``idle``
then ``capture`` and ``idle_stale``, ``reset_core`` then ``reset_core_late`` and
``reset_core_wrap``, ``reset_adc0`` then ``reset_stale``, ``reset_adc1`` to
``reset_adc3``, ``skew`` then ``reach``, ``drift``, ``phase`` then ``taps``,
``config``, and ``config`` in test mode.

The figures below were measured on the grade's copy of the sources (``make
grade-source``). ``make grade-bench`` runs the bench at 0.909 ns and the
idle-gate check, ``make function-1100`` adds the sign-off command's lock,
design and bench checks of ``signoff/tcr_lane_1100.toml`` and
``signoff/agung_tcr_1100.toml``, and ``make grade-latency`` measures the loop
latencies. Mutants and coverage come from ``signoff run -j 4 CONFIG --only
mutants,coverage`` on each grade configuration at the default draw.

============================== ============================= ==================
check                          result                        bar
============================== ============================= ==================
bench, 12 runs at 0.909 ns     12 passed                     all pass
idle-gate check                pass                          pass
sign-off lock, design, bench   pass at both levels           pass
``symbols_per_kcycle``         4,501                         at least 4,500
timing loop latency            13 cycles at full rate        at most 14
phase loop latency             13 cycles at full rate (15 at at most 16
                               the workload's rate)
lane mutants                   28 of 30, 20 of 20            26 of 30, 14 of 20
top mutants                    29 of 30, 20 of 20            26 of 30, 14 of 20
lane coverage                  100% of lines and branches    90% of each
top coverage                   99.2% of lines, 97.8% of      90% of each
                               branches
============================== ============================= ==================

The margin on the symbol rate is one symbol per 1,000 cycles. At 909 and
1,939 ps a lane delivers 0.46880 words per core cycle, which is 4,500.5
symbols per 1,000 cycles, so the clocks and not the design set the figure.
The sign-off command's bench check confirms that the runs apply 0.909 ns to
clk_core and 1.939 ns to every clk_adc.

The latency and idle-gate benches keep their own fixed clocks of 1.000 and
2.133 ns, which no option changes. They ran on the grade's RTL, and the
latency bench on the grade's workload case, but not at the grade's periods.
Both count clock edges, and the clock ratio is the same within 0.01%, so we
expect the same counts at 909 ps.

Three mutants survive. The two of the lane also survive release 1.1's cases in
the same draw (``signoff/tcr_lane_eco.toml``, mutants alone). In the lane, the reset value of output 2's Farrow ``t_q`` is
multiplied by ``mu_q``, which resets to 0, until both load at the first tick.
A reset value of the interpolator's ``parity_line_q`` shows only in the first
blocks after a core reset, which the top discards during acquisition. At the
top, delay-line gate 3 held open by its enable changes only idle power. It is
the default draw's survivor listed under Survivors above.

The model's own checks (``model/test_model.py``) were run at the default
periods only, so nothing but the bench itself compares the grade's cases with
the model.

The whole sign-off runs of the grade's development build (run grade-002) then
played every run on both netlists of each level as well: ``gatesim`` passed
at each level (24 of 24 items), and the default draw gave the
same scores as above, 28 of 30 and 20 of 20 in the lane, 29 of 30 and 20 of
20 at the top. At the top, draw 1 (``--seed 1``) catches 26 of 30 and 17 of 20
in control logic, and draw 2 catches 25 of 30, one below the bar, as for
release 1.1 and with survivors of the same kinds. The lane's draws 1 and 2
were not run at the grade.

The low-power release
---------------------

Release 1.3 changes the RTL of release 1.1 by the patches of ``lowpower/``
(clock gates at register banks, ``ctl_phase[11:0]`` tied to 0), applied after
those of ``eco/`` to a copy of the sources (``make lp-source``). Its bench,
cases and run list are release 1.1's, locked as they are. The figures below
were measured on that copy in the development build:

================================================ =========================================== ==============
check                                            result                                      bar
================================================ =========================================== ==============
bench, 12 runs (``make lp-bench``)               12 passed, 5.9 s                            all pass
idle-gate check                                  pass                                        pass
``symbols_per_kcycle``                           4,501                                       at least 4,500
timing loop latency (``make lp-latency``)        13 cycles                                   at most 14
phase loop latency                               15 cycles at the workload's rate            at most 16
four-state reset simulation (``make lp-xcheck``) pass, with and without the ADC resets first pass
ports equal to release 1.1 (``make lp-equal``)   12 of 12 runs, 3,824 windows of 256 cycles  every run
================================================ =========================================== ==============

The port comparison (``tests/lp_equal``) plays every bench run on release
1.1's RTL and on release 1.3's, with probes bound into the top and into each
lane. Each probe folds its level's outputs into a hash on every clk_core
cycle, and for a lane also the inputs that the top drives it with, except
``ctl_phase[11:0]``, which release 1.3 ties to 0 and no lane reads. The
hashes are compared once every 256 cycles. A fifth probe in each lane counts
the edges of the lane's gated core clock in the cycles in which the lane has
had its core enable low, both resets high and no ADC reset in its status for
eight cycles; release 1.1 must read none, and the counts must be equal. The
comparison covers the cycles that the bench does not check, such as the
blocks that the top discards after a core reset, and it is how the patches'
claim that the ports behave cycle for cycle as in release 1.1 was tested. It
is a simulation over the bench's stimulus, not a proof.

``make lp-equal-bad`` makes each change of
``tests/cases/lp_equal/changes.txt`` in a copy of release 1.3 and requires
the comparison to find it. The changes are the four survivors of the
sign-off's mutant check on the lane of release 1.3 (run signoff-006) that
are not equivalent by construction, made in the source and so in every
instance:

========================================= ======================================== ==========================
survivor                                  change                                   found in
========================================= ======================================== ==========================
tick gate's enable without ``rst``        ``.enable (tick)``                       core-reset run, lane 0,
(control draw)                                                                     cycle 23,040
``parity_line_q`` reset value, bit 1      reset to ``4'b0010``                     core-reset run, lane 0,
(all modules)                                                                      first window
ADC reset stretch ``stretch_q[1]`` stuck  the ADC-side reset synchronizer without  ADC-reset run, lane 0,
at 0 (control draw)                       its stretch                              first window
core gate's enable with                   ``enable_q[EN_CORE] | 1'b1 | ...``       idle run, lane 0: 3,272
``rst_core_early`` stuck at 1 (control                                             edges in 3,272 idle cycles
draw)                                                                              against none
========================================= ======================================== ==========================

The fifth survivor, a reset value of output 2's Farrow ``t_q``, is
multiplied by ``mu_q``, which resets to 0, and is equivalent by
construction, as in releases 1.1 and 1.2. Run with the held-open copy as its
reference, the comparison also stops on the reference's own idle edges
(``the reference's lane clocked its core branch in idle``).

The sign-off's bench, coverage and mutant checks ran on both configurations
of release 1.3 in its clean build (run signoff-006), at the default draw:

============================== ============================= ==================
check                          result                        bar
============================== ============================= ==================
lane mutants                   28 of 30, 17 of 20            26 of 30, 14 of 20
top mutants                    30 of 30, 19 of 20 (one more  26 of 30, 14 of 20
                               proved equivalent)
lane coverage                  100% of lines and branches    90% of each
top coverage                   99.2% of lines, 97.5% of      90% of each
                               branches
``gatesim``, each level        24 of 24: the 12 runs on the  pass
                               synthesized and final
                               netlists
============================== ============================= ==================

The lane's five survivors are listed in the table above with the changes
that the port comparison finds. The top's survivor is release 1.1's own
logic: in delay line 1 the packing word also loads on the cycle in which a
new epoch loads the line's first symbol index (``epoch_start`` stuck at 0 in
the condition of ``pack_q``). The same change made in every line's source
was not found by the port comparison over all twelve runs either
(``LP-EQUAL PASS``, run by hand on a copy with the change). By reading, the
bytes that it changes are slots below the new first index in the word that
the line writes next, and the reads of the line start at that index. It is
listed as a miss, not proved equivalent. The top's draws 1 and 2 were not
run at release 1.3.
