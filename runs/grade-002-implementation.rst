grade-002: both levels of the 1,100 MHz grade, from synthesis to sign-off
==========================================================================

The grade's plan (run grade-001) found every failing class to be arithmetic
depth inside a unit, 55 to 75 ps short, and chose the synthesis target as the
first lever. Both levels were then built from release 1.1's RTL in
``build/g1100`` (``make grade-top``), with release 1.1's layout scripts and
settings, and the grade's own settings only where a run below showed the
need (``tools/synth_1100.tcl``, ``flow/grade/top_settings.tcl``).
Attempts a1 to a10 were judged by the router's own timing and by the project's
flat timing, the lane's also by the sign-off command. Each row of
``runs/runs.csv`` named ``grade-002`` comes from this record.

Synthesis at the grade's period
-------------------------------

At 909 ps and the high effort, synthesis met the clock by its estimate with
4 ps to spare in the lane and 2 ps at the top. The netlists grew by 0.5% (lane,
17,735 cells) and 0.4% (top, 32,726 cells) over release 1.1's at 1,000 ps. The
arithmetic that missed by 55 to 75 ps in grade-001 is faster, and no SLVT
share, placement or skew lever was needed for it: the routed lane of a1 read
+29.0 ps at sign-off, about what release 1.1 reads at 1,000 ps.

Attempts
--------

======== ========================================================= ==========================================================
attempt  change                                                    result
======== ========================================================= ==========================================================
a1       synthesis at 909 ps, high effort; release 1.1's layout    lane sign-off setup +29.0 ps, hold +6.5 ps; frozen fails:
         settings                                                  128 pins moved, because the pin stage lets the placer
                                                                   choose from the new netlist
a2       the lane's pins copied from release 1.1's routed DEF      lane: every layout, timing and deck check passes (+29.9,
         (``flow/grade/pins_from_def.py``)                         +5.1 ps); top: one track of global-route overflow after
                                                                   repair at the west edge of SRAM 2 (capacity 8, usage 9),
                                                                   so detailed routing refused it
a3       every net routed again after the incremental route        the same edge overflows; taken back
a4       routability-driven global placement of the top            the placer's estimate saw no congestion (top 5% at 1.07),
                                                                   swelled no cell, and the route was the same; taken back
a5       M6 gives the router all of its tracks (adjustment 0.05    no overflow; top routed with the router's setup +17.6 ps
         to 0), since over an SRAM it is the only east-west layer  and hold +10.1 ps
a6       the lane's port budgets split again after the plan's      lane resynthesized (17,735 cells); lane sign-off +15.1 ps
         review (500 ps outside, 600 ps after ``ted_error``), and  setup and +5.3 ps hold, every check but ``record`` passing;
         shift constraints of the grade's own                      flat shift hold at FF -1.4 ps inside lane 0
a7       a clk_test leg that the last legalization moves past 5    lane 0's leg 14.4 to 9.0 ps; flat shift hold +3.7 ps; flat
         ps is chosen again alone                                  setup at SS -2.5 ps from ``cfg_valid`` behind four hold
                                                                   buffers
a8, a9   hold buffers that routing left idle taken out, one from   30 taken out; the top's shift hold at FF -0.4 ps, because
         each chain                                                two of them, in different chains, sat on one path
a10      the same in rounds, one from each chain and from each     25 taken out in two rounds; flat timing passes at SS, TT
         endpoint's worst hold paths in a round                    and FF (setup +2.1 ps, hold +3.7 ps)
======== ========================================================= ==========================================================

Causes and fixes
----------------

Pins (a1, a2). The lane's north pins are placed by the placer from the
netlist's connections, so a new netlist moves them. The grade keeps release
1.1's pins, so its pin stage copies each signal pin's layer and rectangle from
release 1.1's routed DEF (``LANE_PIN_PLACES``). The top's pins come from its
settings alone and stay where they were.

Route at SRAM 2 (a2 to a5). The top's logic lies on both sides of each SRAM in
the band above the lanes, and only M6 crosses an SRAM east to west. Repair at
global route added the buffers that took the last track at SRAM 2's west edge,
where nets between the derotator and the symbol mapper cross. Release 1.0 had
met the same at SRAM 1 and left M6 more of its tracks; the grade leaves it all
of them. Neither a full second route nor routability-driven placement moved the
overflow, because the placement itself was not congested.

Test legs (a6, a7). The top chooses a chain of tree buffers for each lane's
clk_test leg by trials, and then legalizes all four together. At a6 that
moved lane 0's buffer and put its clk_core pin 14.4 ps after its clk_adc pin
in shift mode, beyond the 10 ps that the lane's shift constraints allow. Flat
hold then missed by 1.4 ps from the FIFO's write pointer into its synchronizer.
The grade now chooses such a leg again alone, each chain judged after its own
legalization (``test_leg_limit``), which left lane 0 at 9.0 ps.

Configuration inputs (a7 to a10). The top's sign-off and flat timing read a
port budget against different reference pins: the register nearest the mean
arrival of the top's own sinks, and in flat timing one inside a lane. Flat
timing reads the configuration inputs 66 ps worse for setup and far better for
hold. Hold repair on estimated wires had put four hold buffers behind
``cfg_valid``, and on the routed top the path kept 39 ps of hold at FF but
missed flat setup by 2.5 ps. After detailed routing the grade now times each
hold buffer at SS, TT and FF, each corner in a session of its own, and takes
out those on paths with under 70 ps of setup at SS whose delay fits in the hold
slack at every corner with the 10 ps hold margin (``flow/top/hold_trim.tcl``).
The first version took one buffer from each chain and missed two buffers of
different chains on one path, so the top's shift hold read -0.4 ps. In rounds,
with one buffer from each chain and from each endpoint's worst hold paths, 25
buffers went and every corner passes.

Figures
-------

============================== ================ ================ ===============================
figure                         lane             top              flat (both levels)
============================== ================ ================ ===============================
setup, func SS                 +15.1 ps         see below        +2.1 ps
hold, worst corner             +5.3 ps (FF)     see below        +3.7 ps (FF, shift)
cells synthesized              17,735           32,726
============================== ================ ================ ===============================

The lane's figures are from its whole sign-off run (every check but ``record``,
which needs a recorded row). The top's and every project script's figures are in
the README, from the grade's whole sign-off.

Not tried or not needed
-----------------------

SLVT beyond what repair chose, timing-driven placement of the top, useful skew
and any RTL change: synthesis at the grade's period closed the arithmetic, and
the remaining misses had layout causes.
