Design review
=============

The first plan was reviewed against the requirements alone. Each case below
was worked through the plan step by step, and each budget was recomputed,
before the plan was fixed. A second review of the refined plan added R14 to
R17, and the reset rules were worked through again for release 1.1, which
added R18 to R20. The last column names the test or run that covers each
case. The bench runs, ``tests/xcheck`` and ``tests/latency`` pass on the RTL
of release 1.0, and with the patches of ``eco/`` on that of release 1.1. The
rows that rest on layout are covered by the whole sign-off of both levels in
run signoff-001 (release 1.0) and by the ECO sign-off runs of release 1.1
(``runs/eco-001-lane-resets.rst``).

The section of the plan on the 1,100 MHz grade (release 1.2) was reviewed
before its limits were fixed (G1 to G4), and the grade's plan of closure
(``runs/grade-001-plan.rst``) was reviewed again for faults at limits, mode
changes and budgets (G5 to G11). Those rows are covered by the grade's
sign-off runs (``runs/grade-002-implementation.rst``).

.. list-table::
   :header-rows: 1
   :widths: 4 34 8 30 24

   * - item
     - failing case
     - severity
     - fix, or reason for none
     - test or run
   * - R1
     - Block count and slot positions came from different rates. At P = 8, r
       = 25/24, f = 0.68, u = +0.001 and phase 0.3195 the accumulator
       carries, so the block has 8 outputs, but output 8 lies at input
       position 8.0005 and its taps reach x(10), which was not held. This
       happens in a fraction u of blocks.
     - serious
     - The window holds the last sample of the previous block and the first
       three of the next, and the tap base is clamped to P. The reference
       model asserts that no tap base exceeds P before the clamp.
     - ``phase`` run (the block at phase 0.3195 with u = +0.001, then a +50
       ppm symbol offset) with the model's assertion on.
   * - R2
     - A lane's block count was taken to differ from the NCO's only when
       their carries differed. With a drift of 0.1 and an NCO phase of 0.25
       that rule gives 7 outputs where the lane needs 8, and the next block
       repeats a sample. Parity and deskew then break in about 10% of
       blocks.
     - serious
     - The top keeps one phase accumulator per lane, adding the common step
       and that lane's drift step. Its carry gives the lane's count, and the
       top sends phase, count and parity with each block.
     - ``drift`` run (fixed lane drifts of 0.1 and 0.5) against the model,
       checking output spacing and parity in each lane.
   * - R3
     - The delay line stored both samples of each symbol, and its reach was
       overstated. With a two-word guard it spanned 999 samples, against 984
       needed plus the FIFO start offsets (one clk_adc word, 15 samples) and
       the drift, so 1,024 ADC samples of skew did not fit.
     - serious
     - Only on-time samples are stored. A ring holds 1,024 symbols, and a
       depth of 16 to 1,008 symbols covers the 500 or so needed
       (Specification, Delay-line reach).
     - ``skew`` run (1,024 ADC samples between lanes 0 and 3, one lane
       started a clk_adc cycle late, a drift ramp), with an assertion on the
       read-to-write distance.
   * - R4
     - At P = 10 a lane makes 9 samples a cycle, 1.125 SRAM words, against
       one write a cycle. The pack register overflows and the output caps at
       4.0 symbols a cycle against 4.5.
     - serious at P = 10
     - Storing on-time samples alone needs 0.56 words a cycle at P = 10.
     - ``workload`` run, where ``symbols_per_kcycle`` must reach 450P at the
       chosen P.
   * - R5
     - The timing-loop table gave one cycle each to the Gardner products (a
       select, a subtract and an 8 x 9 multiply, about 1,050 ps at SS with
       the overheads) and to the slot positions (a multiply and subtracts).
     - minor
     - Two cycles each. The loop counts 12 stages against the limit of 14.
     - SS timing of ``tcr_lane`` after the first synthesis, sign-off setup
       of the routed lane (+29.0 ps at SS, run signoff-001), and
       ``tests/latency``.
   * - R6
     - The CORDIC at three iterations a cycle needs about 1,180 ps at SS
       (three dependent 16-bit adds with clock-to-output, setup, uncertainty
       and OCV).
     - serious
     - Two iterations a cycle over six cycles, about 830 ps. The phase loop
       counts 13 stages against the limit of 16.
     - SS timing of ``tcr_phase_est`` after the first synthesis, sign-off
       setup of the routed top (+30.3 ps at SS, run signoff-001), and
       ``tests/latency``.
   * - R7
     - A reset of one ADC domain stopped the lock-step scheduler. No frame
       marker reached the top, acquisition never ended, and the other lanes'
       FIFOs overflowed. Lock-step from unequal FIFO levels would also add
       their difference to the skew for good.
     - serious
     - Any loss of frame returns the whole block to acquisition, in which
       each FIFO is read as fast as it fills and discarded. Tracking
       restarts from equal levels and the skew is measured again. The ADC
       frame must be longer than 2,048 samples, which is stated as an
       assumption about the ADC.
     - ``reset_adc0`` to ``reset_adc3`` (each ADC reset alone in mid-traffic
       at the skew limit, with no overflow in the other lanes and bit-exact
       output after reacquisition), and ``reset_core``.
   * - R8
     - Software set the clock-gate enables directly. Entering idle under
       load froze ``eq_valid`` at 1, repeating one word for the whole idle
       period, and froze ``ctl_advance`` at 1, so the lanes took blocks with
       no credit and underflowed after idle.
     - serious
     - The power-state sequencer in ``tcr_config`` alone drives the enables.
       It drains with all valids low before any core gate closes, and it
       opens the gates in reverse order with a new acquisition. R17 changes
       the order on entry.
     - ``idle`` run, entered at full load. ``eq_valid`` must stay low
       through idle, and no underflow may follow.
   * - R9
     - In shift mode the delay-line gate is open and scan data drives the
       SRAM's enables and addresses, so a read and a write of one address
       meet about once per 500-cycle load, which the SRAM model treats as an
       error.
     - minor
     - The SRAM wrapper holds ``wen`` and ``ren`` low while ``scan_en`` is
       1.
     - Scan shift simulation through every chain of the routed levels (8 of
       8 lane and 52 of 52 top checks, run signoff-001).
   * - R10
     - The hold-buffer split summed to 8%, which does not meet a limit of
       under 8%, and it booked SRAM and ADC-capture classes at levels that
       have none. An SRAM clock offset set at SS shrinks by about 40% at FF.
     - serious
     - Each level plans 7% over the classes it has and keeps 1% in reserve.
       The SRAM clock offset is set at FF.
     - Hold-fix record at SS, TT and FF on the routed databases, and flat
       timing (worst hold +5.9 ps at FF in shift, run signoff-001).
   * - R11
     - The IR split of 2% for the top and 1% for the lane equalled the limit
       of under 3%. At 1.4 to 1.7 W/mm2 with one source point per bump, the
       top alone would read about 2.4 to 2.9%.
     - serious
     - 2.5% for the top and 0.4% for the lane, with source points on the M9
       straps under each bump.
     - Sign-off IR check at both levels on the sustained workload, with the
       two results summed (VSS 2.19%, VDD 1.98%, run signoff-001).
   * - R12
     - A count by hand puts the top near 26,000 cells and a lane near 16,000
       to 19,000, against 20,000 and 22,000.
     - minor
     - The first synthesis decides. The total stays near 108,000, and P is
       set then.
     - Cell counts per module at the first synthesis (Specification, Cell
       count and LANE_SAMPLES).
   * - R13
     - The lane outline of 56 x 90 um gave 52% utilization, not 58%.
     - minor
     - About 53 x 86 um, set from the placed area. The top is about 262 x
       131 um.
     - CI floorplan check on utilization.
   * - R14
     - Lanes can lock one symbol apart. The skew was measured before lock,
       but all lanes started at the NCO phase with zero drift. With the Q
       lanes 16 ADC samples (7.68 symbols) behind, parity corrects 7.5 and
       leaves 0.18. With I at 0.41 and Q at 0.59 of a symbol the summed
       error is zero, and the drift trackers pull I to 0 and Q to 1.
     - serious
     - Fixed in the design as specified. Each lane's phase and parity are
       seeded from its measured skew (D = dB K, Datapath, Acquisition and
       seeding), so all lanes start at the same symbol instant, and the
       drift trackers are held for DRIFT_HOLD blocks.
     - ``skew`` run, and a check in the reference model that the on-time
       samples of all lanes fall on the reference lane's symbol instants.
   * - R15
     - Synchronous resets do not reach registers behind closed clock gates.
       The cases are a power-on reset with the gates closed, ``rst_adcN_n``
       released before clk_core runs, and an ADC reset during idle.
     - serious
     - Each gate is forced open while the reset of its domain is asserted,
       by ungated logic in that domain, and the synchronized reset is held
       two cycles after the gate opens (Interface, Resets). An ADC reset in
       idle still missed the FIFO's read side and the top's credit count,
       which sit behind the lane's core gate and the top's loop gate, so the
       ADC-side reset is now synchronized on the free core clock and opens
       both of those gates as well.
     - ``tests/xcheck`` (no control output unknown after reset, also with
       the ADC resets pulsed before clk_core starts), the ``reset_core`` and
       ``reset_adc`` runs, and the ``idle`` run, which pulses ``rst_adc1_n``
       while every gate is closed. That run failed on STATUS before the
       change and passes after it.
   * - R16
     - ADC capture hold was budgeted at FF, but the slow corner is worse.
       The external 150 ps minimum does not scale, while the clock path
       through the top's mux, the lane gate and the buffers does. At 1.8
       times the FF delay the clock arrives at 216 ps at SS, against 150 +
       30 ps of data, about 50 ps short on all 129 inputs of a lane (63 ps
       with OCV).
     - serious
     - The capture-clock arrival limit is set at SS, including the top's mux
       and the lane gate (216 ps). The remaining clock delay is matched in
       the lane's data path, at least 70 ps at SS, and counted in the
       ADC-capture hold class (Specification, ADC capture hold).
     - Sign-off hold at SS, TT and FF on the ADC inputs, the clk_adc
       insertion measurement (292.3 ps at SS) and the hold-fix record, whose
       ADC-capture class holds 1.08% of the lane's cell area (run
       signoff-001).
   * - R17
     - Entering idle overflows the capture FIFOs and starts acquisition
       again, because the ADC side keeps writing while the sequencer drains
       with the scheduler stopped.
     - serious
     - Fixed in the design as specified. On idle entry the scheduler keeps
       reading and discarding FIFO data until all four ADC branches have
       acknowledged that their gates are closed, then stops, drains and
       closes the core gates (Interface, Power states).
     - ``idle`` run.
   * - R18
     - A core reset alone, released while the ADC sides write, restarted
       the FIFO's read side at slot 0 while the write pointer ran on. Released
       with the pointer 12 words past a multiple of 16, the occupancy read 12
       of 8, the lane reported an overflow in EVENTS bits 3:0 and the first
       acquisition was held off.
     - serious
     - Release 1.1: each lane samples ``rst_core_n`` on its free clk_adc and
       holds the write pointer at 0 while the pin is low, so both pointers
       leave reset together (Interface, rst_core_n alone). ``rst_core_n``
       must be low for at least 16 clk_core cycles.
     - ``reset_core_late``, which fails on release 1.0, and
       ``reset_core_wrap`` (release points across a whole wrap of the write
       pointer, each with an EVENTS read in the first cycle after the
       release).
   * - R19
     - After an ADC reset in idle the lane's ADC-reset status bit stayed 1,
       because the core gate closed in the cycle in which the bit would have
       fallen. The top's loop gate opens on that bit, so the loop branch ran
       until idle ended.
     - minor (idle power)
     - Release 1.1: the lane's core gate stays open while the bit is 1
       (Interface, rst_adcN_n alone in idle).
     - The ``idle`` run's STATUS read after the release in idle, on the RTL
       and both netlists, and ``tests/idle_gate`` (the lane's pin and the
       loop gate's enable and clock, RTL).
   * - R20
     - A marker block still in a lane's pipeline when its ADC reset came left
       it after the release with its frame flag. With the other lanes'
       markers of the same frame after the release, the acquisition paired
       the stale marker, and the stream came out misaligned.
     - serious
     - Release 1.1: the ADC side's reset, as the core side sees it, clears
       every frame flag in the lane's pipeline and ``smp_frame`` (Interface,
       rst_adcN_n alone while running).
     - ``reset_stale`` (lane 0's ADC reset four words after its marker),
       which fails on release 1.0.
   * - G1
     - The grade's first limits scaled the configuration, status and
       equalizer budgets with the period, to 455 and 318 ps, although the
       requirements give them in time. A path of 550 ps from the framer to
       ``eq_data`` then passed with 13.7 ps to spare while it missed the
       requirement's 350 ps budget by 18.3 ps.
     - serious
     - Every port budget of the top keeps release 1.1's figure, the ADC
       window of 0.15 to 1.00 ns included. The block's own share of each
       port path shrinks by the whole 91 ps.
     - The grade's ``timing`` group at both levels, port paths included.
   * - G2
     - Release 1.1's cases were made at 1,000 and 2,133 ps. Played at 909 ps
       they give 4,091 symbols per 1,000 cycles against 4,500, and the
       bench's period match for clk_adc fails. Grade cases in the same folder
       would have overflowed release 1.1's FIFOs.
     - serious
     - The case generator takes both periods. The grade's cases go to
       ``tests/cases/grade_1100``, the grade's run list is release 1.1's
       pointed there, and release 1.1's cases regenerate unchanged.
     - The grade's ``bench``, ``gatesim`` and ``goals`` (symbol rate margin),
       and ``signoff lock``.
   * - G3
     - The ADC rate was stated as 8.25 GS/s, the figure for P = 8. At P = 10
       a word holds 20 samples, so the rate is 10.3 GS/s.
     - minor
     - Corrected in the specification.
     - None needed.
   * - G4
     - The plan implied two or three spare stages in each loop. The
       release measures 13 of 14 and 15 of 16 cycles, so an RTL fix may add
       one stage to each loop at most.
     - minor
     - Stated in the grade's plan. The grade needed no RTL change.
     - ``tests/latency`` on the grade's RTL and cases (``make
       grade-latency``).
   * - G5
     - The grade's design files pointed every run at a case folder that did
       not exist yet, so ``make grade-source`` stopped on a clean checkout,
       and copied release 1.1 cases would have failed the period match.
     - serious
     - The grade's cases are generated and committed with their generator
       (``make cases-1100``).
     - ``make function-1100`` (in CI, the sign-off command's bench of both
       grade configurations).
   * - G6
     - The lane's outside budget was scaled to 455 ps, half the grade's
       period. The top's side is physical time, and on ``smp_frame`` it
       already took 522 ps on release 1.1's layout. A grade lane that used
       its whole budget would leave that flat path 67 ps short.
     - serious
     - The budgets are split from the grade's flat paths: 500 ps for the
       outside at every port, as in release 1.1, and 600 ps after
       ``ted_error``, which the top sums before a register
       (``runs/grade-001-plan.rst``, The lane's own port budgets).
     - The lane's ``sdc`` and ``timing`` checks and flat timing at SS
       (``make grade-scripts``).
   * - G7
     - The power measurements read the windows of release 1.1's cases at
       1,000 ps a cycle. At 909 ps the workload window's end lies about 2 us
       after the run ends, so the idle ratio would be wrong or fail.
     - serious
     - The grade passes its case folder and core period to the power
       measurement.
     - ``measure-power`` in ``make grade-scripts``.
   * - G8
     - The grade reused release 1.1's shift constraints, whose reset bound
       of 1,000 ps says that it keeps the functional bound. At the grade that
       is 909 ps.
     - minor
     - The grade has shift constraints of its own with 909 ps.
     - The grade's ``sdc`` and ``constrained`` checks.
   * - G9
     - The plan blamed the ``cfg_valid`` path's miss partly on its flop
       being clocked 61 ps before the mean arrival. That mean was flat
       timing's over all clk_core sinks, the lanes' included. The top's own
       sign-off reads the flop within 1 ps of its mean, and the path at -51.1
       ps.
     - minor
     - Restated in the plan. Useful skew could give at most the port skew
       bar of 45.45 ps anyway.
     - The grade's ``timing`` group at the top.
   * - G10
     - An RTL stage in the interpolator, the detector, the loop filter or the
       estimator would leave a loop without its spare cycle and change the
       reference model's streams.
     - minor
     - Only a feed-forward stage (the derotator's data path, say) could be
       added. None was needed.
     - ``tests/latency`` (``make grade-latency``).
   * - G11
     - The plan said that the ADC period grows by 194 ps (it shrinks), and
       gave a slack as the lane's inside budget. Its class table carried no
       generator line.
     - minor
     - Corrected. The table says which script wrote it.
     - None needed.
