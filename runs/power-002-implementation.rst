power-002: release 1.3 from the RTL patches to sign-off
=======================================================

Both levels were built in ``build/lp13`` from release 1.1's RTL with the
patches of ``lowpower/`` (``make lp-top``), with the release's own settings
(``tools/synth_low_power.tcl``, ``flow/lowpower/``) and the lane's pins
copied from release 1.1's routed DEF. Each attempt below was judged by the
sign-off's power check on the routed level, and the later ones by the whole
sign-off run, the project's clock and flat-timing measurements and the
clk_test legs. The lane attempts are l1 to l4, the top's t1 to t7.

Attempts
--------

======== ============================================================ ==============================================================
attempt  change                                                       result
======== ============================================================ ==============================================================
l1       release 1.1's RTL; synthesis with a price on power; tree     12.457 mW (power check alone); tree 1.517 to 1.345 mW, logic
         buffers up to BUFx12                                         5.072 to 5.053 mW; clk_adc spread 80.3 ps at the tree stage
l2       the RTL patches 01 and 02 (10 gates); threshold voltages     10.664 mW; setup +22.1 ps, hold +6.9 ps; but the recovery had
         after routing, keeping the lane's routed slack               let slack fall to the routed 16.4 ps instead of its margin
l3       recovery keeps 10 ps and leaves the boundary cones alone     whole run: 27 checks pass, ``rtl`` fails: the FIFO's eight
                                                                      words read as one memory with eight write clocks ($mem_v2)
l4       FIFO words as one packed vector                              **SIGNOFF PASS**, 28 checks; 10.769 mW; setup +16.2 ps, hold
                                                                      +6.1 ps; 1,344 cells to RVT
t1       the top patches 11 to 18 on l2's lane; tree buffers up to    one track of global-route overflow in four gcells at SRAM 1's
         BUFx12                                                       east edge
t2       M6 gives all its tracks over the SRAMs, as in the grade      routed; own cells 20.79 mW from the power check's cell table
                                                                      (the check itself stopped for want of the lane's whole run)
t3       on l4's lane, with the grade's clk_test leg bounds and the   one track of overflow in the 0.58 um row above SRAM 1, where
         recovery of l3                                               the decoder's four gated clock nets run; 0.12 still overflowed
t4       route adjustment 0.10                                        routed; setup +10.0 ps, hold +9.5 ps, legs within 2.3 ps; but
                                                                      the hierarchy's clk_core skew read 106.8 ps against 100
t5       release 1.1's tree buffers at the top                        skew 134.8 ps: the SRAM clocks came 47 ps earlier than in
                                                                      release 1.1
t6       patch 16 (delay-line gates) taken out                        skew 73.7 ps; whole run: 29 checks pass, own cells 21.55 mW;
                                                                      but lane 0's clk_test leg read +12.2 to +13.3 ps after
                                                                      routing against the 10 ps window
t7       a leg's last buffer also tried in BUFx3 to BUFx5             lane 0's leg 2.7 ps at the tree stage, every leg within -2.4
                                                                      to +3.7 ps routed; skew 68.8 ps; own cells 21.42 mW; whole
                                                                      run: every check passes but ``levels``, which found the lane's
                                                                      run older than the copy without patch 16 (the bench reads the
                                                                      top's sources too); the clean build of run signoff-006 gave
                                                                      the same final DEFs of both levels and SIGNOFF PASS on both
======== ============================================================ ==============================================================

Causes and fixes
----------------

The RTL. Release 1.1's lane draws 41.5% of its power in registers, and the
tree behind them 12.0%, and the registers already loaded on conditions. The
gates took 0.57 mW off the lane's registers, 0.29 mW off its tree, 0.48 mW
off its logic (the enable muxes, AO32x1 from 280 to a few in synthesis) and
0.34 mW off its repair buffers (l4 against l1). l1 shows what the layout
levers alone gave: 0.21 mW.

The recovery (l2, l3). The first version of the threshold-voltage recovery
kept the lane's routed slack where that was under its margin, and slowed
cells on boundary paths that the top times too. The design review's P7
made it skip a level whose slack is under the margin and keep every cell in
the fan-in and fan-out cones of the ports and of the lanes' pins. On the
paths inside a level, flat and level timing agree, so 10 ps is kept at SS.
The recovery saved little in the lane: the 1,344 cells it changed draw
about 0.1 mW inside, of which RVT takes 6 to 15%.

The FIFO words (l3). Written from eight processes on eight gated clocks, the
words were an unpacked array, which sign-off's RTL reader took for a memory
with eight write clocks and could not map. As one packed vector they are
eight registers to every reader, and the netlist names their bits
``words_q[0]`` to ``words_q[1287]``.

Global route (t1, t3). Over an SRAM only M6 runs east to west, and the
configuration decoder's gated clock nets and the cfg port nets cross the thin
row between SRAM 1's top edge and the die's north edge. M6 gives all its
tracks over the SRAMs, as in the grade, and every signal layer gives up 10%
of its tracks to the router's adjustment instead of 15%. The detailed route
of t4 and t6 ended with no violation.

The hierarchy's skew (t4 to t6). Each SRAM clock hangs on the latest net of
its delay line's branch that still brings it 30 ps ahead of the branch's
registers at FF. Patch 16 put 135 of each line's 152 registers behind gates
of their own, so the branch kept only its root net and 17 registers, and the
SRAM clock came early: 197 to 257 ps at SS against registers at 268 to 298 ps,
and the flat skew, SRAM to the latest lane sink, 134.8 ps. With the tree
buffers up to BUFx12 the registers came later still (106.8 ps). Without
patch 16 and with release 1.1's buffers the skew reads 73.7 ps. The patch
would have saved about 0.13 mW by the duty.

The clk_test legs (t6, t7). At the tree stage lane 0's leg read +26.9 ps
with one buffer and -23.0 ps with two, and no size of the tree's buffers
brought it under 21 ps. The stage after routing, which may only change the
legs' threshold voltages, left it at +12.2 to +13.3 ps. The release's top
tries the leg's last buffer in BUFx3 to BUFx5 as well
(``test_leg_sizes``), and a single BUFx4 gives 2.7 ps at the tree stage.

Flat setup. The recovery brought the top's own worst path to +10.7 ps at SS.
Flat timing reads the worst path, inside the timing loop
(``u_timing_loop/nco_count_q`` to ``slip_q``), at +0.2 ps, with a launch
clock 48 ps later than the capture clock and 40.9 ps of reconvergence
credit. The design review's P7 had assumed that such a path reads the same
flat as alone, which holds only to about 10 ps, so the recovery's margin is
what flat timing has left there.

Figures of l4 and t7
--------------------

The lane's figures come from its whole run, the top's from its whole run of
t7, and the rest from ``make lp-scripts`` on the same databases
(``runs/1.3``).

========================================= ================ ================= =================
figure                                    limit            release 1.1       release 1.3
========================================= ================ ================= =================
lane power                                at most 11.40 mW 12.67 mW          10.77 mW
top's own cells                           at most 21.7 mW  24.33 mW          21.42 mW
block in idle / idle to full load         at most 2.68 mW  2.68 mW / 3.56%   2.00 mW / 3.09%
                                          / 15%
lane setup SS / hold FF (sign-off)        met              +29.0 / +7.0 ps   +16.2 / +6.1 ps
top setup SS / hold FF (sign-off)         met              +30.3 / +9.0 ps   +16.6 / +5.1 ps
flat setup SS / hold FF                   met              +13.3 / +6.1 ps   +0.2 / +6.9 ps
hold buffers, lane / top                  under 8%         2.42% / 2.96%     2.49% / 2.84%
SLVT, lane / top                          at most 28%      6.0% / 15.5%      3.1% / 9.3%
clk_core insertion / hierarchy skew, SS   600 / 100 ps     322.8 / 64.4 ps   339.4 / 68.8 ps
clk_adc insertion / skew, lane 3, SS      350 / 80 ps      292.3 / 75.5 ps   304.8 / 65.4 ps
clk_test at a lane's two pins             within 10 ps     -6.7 to +4.0 ps   -2.4 to +3.7 ps
cells, lane / top (synthesis)             about 108,000    17,739 / 32,592   16,110 / 30,366
mutants, lane / top (default draw)        26 of 30         28 / 29           28 / 30
coverage, top lines / branches            90%              99.2 / 97.8%      99.2 / 97.5%
scan shift simulation, lane / top         every chain      8 / 52            8 / 52
hand-off views read back                  every view       7 of 7 each       7 of 7 each
========================================= ================ ================= =================

The top's whole run of t7 holds the lanes at 10.77 mW each and the SRAMs at
5.56 mW of model power each plus 5 mW, which is the 85.34 mW of macros
behind its 106.75 mW.

Not checked or left out
-----------------------

- No share of power per gate: the lane's RTL share is l1 against l4, and
  the top is compared with release 1.1 only as a whole.
- The SRAM clocks are not gated, so no estimate of that saving is given.
- The release's RTL is not proved equal to release 1.1's. ``make lp-equal``
  compares the ports of the top and of each lane with release 1.1's cycle for
  cycle over every bench run (``doc/verification.rst``), which is a
  simulation, not a proof.
