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

The section of the plan on the low-power release (release 1.3) was reviewed
before its goals were fixed (P1 to P6), and the release's plan from the power
split (``runs/power-001-plan.rst``) was reviewed again, with the first
implementation at hand, for faults in budgets, interactions and process (P7
to P21). Those rows are covered by the release's runs
(``runs/power-002-implementation.rst``).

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
       frame must be at least 2,120 samples long, which is stated as an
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
   * - P1
     - The top's goal was first set on its whole ``power_mw``. That figure
       holds the SRAM model's clock-pin power (about 21.5 mW) and 5 mW for
       each SRAM, so gating the SRAM clocks alone would have met it with no
       cell changed, while 10% off every level's cells would have missed it.
     - serious
     - The top is judged by its own cells, ``power_mw - macro_power_mw`` at
       most 21.7 mW, and the lane by its ``power_mw`` at most 11.40 mW. An
       SRAM clock saving is reported beside the goals as an estimate.
     - The ``power`` and ``goals`` checks of both low-power configurations.
   * - P2
     - The corner and the workload that make the power figure could be set
       in a configuration (SS alone scales switching power by about 0.81).
     - serious
     - The power check's mode (func), corner (TT) and the SRAM's 5 mW are in
       the locked limits, and the configurations set no window, workload or
       corner.
     - ``signoff lock`` on both configurations (``make function-lp-signoff``).
   * - P3
     - The levers live in layout and synthesis scripts that releases 1.0, 1.1
       and 1.2 also build with, so a lever there would move their power past
       the record check's 2% and their pins.
     - serious
     - The release is built in ``build/lp13`` from settings of its own
       (``flow/lowpower/``, ``tools/synth_low_power.tcl``), with the lane's
       pins copied from release 1.1's routed DEF, and every hook in the
       shared scripts is off unless a release's settings set it.
     - The clean ``make signoff``, with ``make check-earlier-releases`` on the
       earlier releases' final DEFs.
   * - P4
     - The RTL lever named the phase estimator's subset, which it already
       works on, and enables that already exist, while a gate added by hand
       would meet synchronous resets, scan and the sequencer's rule.
     - serious
     - RTL targets come from the measured split and duty. Every gate is a
       ``tcr_clock_gate`` with the bank's whole load condition as enable and
       ``scan_en`` as test enable, the idle gates stay, and chains stay at
       most 500 flops.
     - The bench on the patched copy (``make lp-bench``), the scan shift
       simulations, ``make lp-xcheck`` and ``make lp-latency``.
   * - P5
     - Slack for downsizing and RVT was to be read per level, which
       overstates the hierarchy (+30.3 ps at the top and +29.0 ps in the lane
       against +13.3 ps flat at SS in release 1.1).
     - serious
     - A path is slowed only within its flat slack (P7), and each run is
       judged by flat timing in both modes and the clk_test legs.
     - Flat timing and ``measure-test-legs`` in ``make lp-scripts``.
   * - P6
     - Minor points of the plan: the ``ctl_phase[11:0]`` drivers are an RTL
       change, the clk_adc trees read 75.5 of 80 ps, the own-cell figures of
       the whole run and of the throughput window differ (24.1 against
       24.5 mW), more than half of the cells are RVT already, and a fourth
       release lengthens the clean build.
     - minor
     - Stated in the plan. The release bars run on the new configurations,
       and the clean build runs every configuration whole.
     - None needed.
   * - P7
     - The threshold-voltage recovery let a level's slack fall to its routed
       worst (16.4 ps in the lane) instead of keeping its margin, and each
       level could slow its own half of a boundary path.
     - serious
     - A level whose routed slack is under the margin changes nothing, and
       the cells in the fan-in and fan-out cones of the ports and of the
       lanes' pins keep their threshold voltage. Paths inside a level were
       taken to read the same flat as alone, with a margin of 10 ps at SS.
       Flat timing then read a path inside the timing loop about 10 ps
       worse than the top alone, +0.2 ps (run power-002), so the margin is
       all that is left there.
     - ``reports/vt_recovery.rpt`` of each level, the sign-off ``slack``
       checks and flat timing (``measure-flat-timing``).
   * - P8
     - The recovery chose on functional setup at SS alone, would have read an
       unbounded slack as a number, and failed on hold only below zero.
     - minor
     - Unbounded slacks are skipped, and hold at FF in both modes fails the
       stage if it falls more than 0.5 ps and under the level's hold margin.
       TT, FF and shift setup are left to the sign-off and flat timing,
       where release 1.1 kept over 140 ps.
     - The sign-off ``slack`` check at every corner and mode.
   * - P9
     - The lane's gates add a level to its clk_core tree (the routed lane
       reads about 20 ps later at SS), which moves the latency that the
       top's tree balances to, and rebalancing could cost buffers above the
       gates that run in idle too.
     - serious
     - The top is built on the new lane's views. Hierarchy insertion and
       skew, port paths and idle power are judged on the routed release.
     - ``measure-clocks``, flat timing and the idle row of
       ``measure-power``.
   * - P10
     - The plan said that the clk_adc trees keep their buffers, but both
       trees are built in one call with the release's list, and the capture
       flops' clock came later (125.1 against 108.5 ps at SS).
     - minor
     - The plan is corrected. ADC input hold at SS and the capture-to-FIFO
       hold are judged by the sign-off and the hold record.
     - The lane's ``slack`` check and the hold record's ADC capture class.
   * - P11
     - The expected savings were not on the sign-off figure (no gate or
       subtree cost, synthesis power without a tree), the sizing lever had no
       script, and the plan's low ends missed both goals.
     - serious
     - The savings are restated from routed sign-off runs, class by class.
       Sizing is left out of the sum.
     - ``runs/power-002-implementation.rst``.
   * - P12
     - One layout with every gate shows no share per gate or per patch.
     - serious
     - The lane was laid out without and then with the RTL patches, which
       gives the RTL's share there. At the top only the whole release is
       compared with release 1.1 by class and unit, and no share per gate is
       given.
     - ``runs/power-002-implementation.rst``; per gate, open.
   * - P13
     - Trial runs (a power run of a lane without the RTL, a recovery in a
       scratch folder) were not recorded, and the split's source runs were
       not kept.
     - minor
     - Every run that decided something is in the implementation record and
       the run table, and the split names its source runs.
     - ``runs/power-002-implementation.rst``, ``runs/runs.csv``.
   * - P14
     - The byte-for-byte rebuild of releases 1.0 to 1.2 was not checked, a
       change of the release's recovery script would have rerun their routes,
       and ``make signoff`` and ``make release`` left the release out.
     - serious
     - The recovery script is a dependency only through ``ROUTE_HOOKS``,
       which the release's make sets. ``make check-earlier-releases`` compares
       the earlier final DEFs with the sums of run signoff-005, and both
       targets take the release in.
     - The clean ``make signoff``.
   * - P15
     - The four-state reset simulation did not run on the release's RTL.
     - serious
     - ``make lp-xcheck`` runs it beside the release's RTL, with and without
       the ADC resets first.
     - XCHECK PASS in both.
   * - P16
     - Nothing checked that idle power is no higher than release 1.1's, and
       the ratio's table puts the top's nested gates in the row above the
       gates.
     - minor
     - ``measure-power`` takes release 1.1's block idle figure (2.676 mW)
       as a limit for the release, with a bad case. Nested branches stay in
       their parent's row.
     - ``runs/1.3/measure-power.csv`` (block idle 2.00 mW),
       ``make check-idle-limit-bad``.
   * - P17
     - The new branches add lockup latches (12 in the lane, 26 at the top
       before the delay-line gates were taken out, 18 after) and new
       test-enable pins on ``scan_en``, each a new shift path.
     - minor
     - None in the design. Chains stay at most 500 flops.
     - The scan shift simulations and flat shift hold at FF.
   * - P18
     - The grade needed bounds on the clk_test legs on a rebuilt top, and the
       release's settings had none; the configuration inputs now end at gate
       enables.
     - serious
     - The release carries the grade's leg bounds (5 ps after the last
       legalization and on extracted wires), and tries a leg's last buffer
       in BUFx3 to BUFx5 too, since lane 0's leg read +12.2 to +13.3 ps
       routed without them. Every leg reads -2.4 to +3.7 ps.
     - ``measure-test-legs`` and flat functional setup on ``cfg_*`` and
       ``sts_*``.
   * - P19
     - The duty table counted the lane phases before ``start_q`` was
       narrowed, and neither of the two ``ctl_phase`` patches was in the
       lever table.
     - minor
     - Corrected in ``lowpower/README.rst`` and the plan.
     - None needed.
   * - P20
     - With the delay lines' write registers behind a gate of their own, the
       SRAM clock is aimed at the 17 registers left on the line's branch.
     - minor
     - The patch that gated the delay lines' registers was taken out: the
       SRAM clocks came up to 47 ps earlier at SS and the hierarchy's
       clk_core skew read 134.8 ps against 100 ps. It reads 68.8 ps without
       it.
     - ``measure-clocks`` (run power-002).
   * - P21
     - Only the bench compares the release's RTL with release 1.1's.
     - minor
     - Not done as a proof. When the patches were written, the ports of the
       RTL with the lane patches, and of the RTL with the top patches, each
       set on its own, matched release 1.1's cycle for cycle in all 12 bench
       runs (a trace probe kept out of the project). Sign-off's ``equiv`` and
       ``rtl`` checks tie each netlist to the release's RTL.
     - Open.
