top-005: the top's static IR drop, fixed in the power grid
==========================================================

Run top-004 read a VSS drop of 2.502% (17.5 mV) against the top's share of
2.5%, and 2.368% on VDD, with each lane at its own run's 12.67 mW and 117.1 mW
in all. Both rails were fed over their 13 M9 pin shapes, and the worst point
of both was inside ``u_lane2``::

    fail drop/VSS: 2.502 % (at most 2.5), 17.5 mV at u_lane2 (173.424, 52.65)
    pass drop/VDD: 2.3676 % (at most 2.5), 16.6 mV at u_lane2 (173.616, 52.65)

Every drop below comes from the sign-off command's ``power`` and ``ir``
checks alone, each run with its own output folder, on a top built in a scratch
folder from the synthesized netlist of top-004 and the routed lane's views.
The configuration of those runs includes the locked limits and points at the
lane's own whole run, so that each lane counts with its 12.67 mW.

Where the drop sat
------------------

The segment currents of top-004's ``ir/VSS.current.csv`` show how sign-off
takes a lane. It hangs each lane's current on the midpoints of the lane's M5
supply straps (11 a rail, at 46.71 um above the lane's origin, 52.65 um in
the die). The top's VSS M6 straps crossed those straps at 49.74 and 55.14 um,
2.9 and 2.5 um away from the midpoint, so each strap's 1.66 mA first ran along
0.12 um of the lane's own M5::

    M5,173.4240,49.7400,M5,173.4240,52.6500,8.693e-04
    M5,173.4240,52.6500,M5,173.4240,55.1400,7.919e-04

At 0.463 ohm a square that is 11.2 ohm and 9.8 mV for the lower branch, more
than half of the 17.5 mV. The two-bar V5 vias, the M6 run to the next M7
strap (1.9 mV) and the six-cut V6 arrays made most of the rest. The M8 and M9
mesh took little, since every M9 strap was a source along its whole length.
VDD's straps crossed 2.1 and 2.9 um from the midpoint, which is why it read
lower. The second hot spot is the SRAMs. Each lies between two
core M7 straps 10.8 um apart, so its M6 straps carry the SRAM's 7.1 mA
sideways to M7, and at 66 mW (top-003) SRAM 3 was the worst point at 2.32%.

The feed itself does not follow the specification (Power grid and IR drop),
which places source points on the M9 straps under each bump, not on every
strap. No document gives the chip's bump map, so we take each rail's bumps
on a 43.2 um square lattice, the VDD lattice half a pitch off the VSS one in
both directions, with 16 um pads that feed every M9 strap of their rail under
them (points 3.5 um apart). Fed that way, with the lattice shifted 5.2 um east
to sit on its straps, top-004's own database read 6.64% on VSS and 6.07% on
VDD, at the corner SRAMs, because its 1.6 um M8 and M9 straps, one pair every
21.6 um, cannot spread a bump's current.

Attempts
--------

Each run changes the grid script and its settings, builds the top and runs
the two checks, once with the bump points and once over the M9 pin shapes.

======== ================================================ ============ ======== ======== ======== ========
run      grid                                             route        VSS,     VDD,     VSS,     VDD,
                                                                       pins     pins     bumps    bumps
======== ================================================ ============ ======== ======== ======== ========
top-004  as built                                         0 faults     2.502%   2.368%   6.64%    6.07%
top-005a lane M6 every 2.7 um with a pair on the strap    overflow     not run  not run  not run  not run
         midpoints, lane M7 over the strap columns, SRAM
         M7, V6 pitch 0.078 um, M8 and M9 2.0 um every
         10.8 um
top-005b a, with the SRAM M7 pairs in the SRAM's middle   0 faults     0.982%   0.983%   3.239%   3.144%
top-005c b, with M8 and M9 every 6.0 um                   overflow     0.952%   0.985%   1.943%   1.750%
top-005d c, with the lane M6 back at 5.4 um               overflow     0.955%   0.990%   1.958%   1.763%
top-005e d, with the core M7 over the lanes, as before    0 faults     1.050%   0.964%   1.978%   1.777%
======== ================================================ ============ ======== ======== ======== ========

In run a the global route overflowed by one track on M6 at SRAM 2's pin
column, under the first SRAM M7 pair, and the detailed route refused it. Run b
moved the pairs 2.2 um in from both SRAM edges and routed with no fault.
Against the pins it read 0.98% on both rails, with the lanes at 3.8 mV rather
than 17.5 mV. Against the bumps it read 3.24%, at the NE and NW corner SRAMs,
where the nearest bump of the rail lies 29 to 36 um away.

Run c packed M8 and M9 as densely as the kit allows: 2.0 um straps (its
widest) 1.0 um apart (the spacing of wide metal), the rails alternating every
3.0 um, both patterns centred on the die. Its own build stopped at the global
route, so we put its grid on run b's routed database, which changes only M8,
M9 and the vias between M7 and M9. The corner SRAMs came down from 22.7 to
13.6 mV. Runs d and e then gave the lanes back the core pitches on the signal
layers, M6 every 5.4 um (still with a pair on the strap midpoints) and the
core M7 every 10.8 um, so that the top's signals find the same tracks over the
lanes as before. With the bump points the worst lane rose from 3.8 to 8.4 mV
on VSS and from 4.5 to 9.7 mV on VDD (runs c and e), still well under the
corner SRAMs.

The overflow of runs c and d is not the grid's doing. The global placement
differs whenever anything in the grid does, M8 and M9 included, and every
build of the top leaves its tightest gcells, at the pin columns of the inner
SRAMs, at 106 to 112% of what the detailed route can fill, top-003's at 108%.
Whether one track is left over is then a matter of the placement:

=================================== ============================
global route of                     overflow after repair
=================================== ============================
top-004's grid on the present tree  0
run b's placement, grid of b        0
run d's placement, grid of d        1 (SRAM 2's pin column)
run b's placement, grid of d        0
run d's placement, grid of b        1 (SRAM 1)
d, with the lanes' M7 every 10.8 um 1 (SRAM 1)
run e                               0
=================================== ============================

Run d's figures come from its grid built again on run b's placed database
with the clock trees, through global and detailed route, fill and the GDS,
and the sign-off routing check passed on it. Run e is the committed grid,
built from scratch by the flow.

The fix
-------

================ ========================================== ==========================================
part             before                                     after (run e)
================ ========================================== ==========================================
feed             13 M9 pin shapes a rail                    18 bumps a rail, 153 points (VSS) and
                                                            156 (VDD)
M8, M9           1.6 um, one pair every 21.6 um             2.0 um, one pair every 6.0 um
M6 over a lane   core, 0.288 um every 5.4 um, 2.5 to 2.9 um lane's own, 0.288 um every 5.4 um, a pair
                 from the strap midpoints                   0.19 um from the midpoints
M7 over a lane   core, 0.544 um every 10.8 um               unchanged
M7 over an SRAM  none                                       two pairs of 0.544 um in the middle
V6               2 x 3 cuts (pitch 0.34 x 0.08 um)          4 x 7 cuts (pitch 0.078 um)
================ ========================================== ==========================================

The grid script reads the strap midpoints from the lane's LEF, so the M6
pairs follow a new lane outline.

========================= ======================= ========================
sign-off ir               before (top-004)        after (top-005e)
========================= ======================= ========================
power                     117.1 mW                117.2 mW
VSS, bump points          6.64%                   1.978% (13.8 mV, SRAM 3)
VDD, bump points          6.07%                   1.777% (12.4 mV, SRAM 0)
VSS, M9 pin shapes        2.502%                  1.050% (7.35 mV, lane 2)
VDD, M9 pin shapes        2.368%                  0.964% (6.75 mV, lane 2)
worst lane, VSS, bumps    30.8 mV                 8.4 mV
========================= ======================= ========================

Fed at the bumps, VSS stays 0.52 points under the top's share of 2.5% and
VDD 0.72 points. The configuration now takes the bump points as
``[power] sources``.

Routing, cuts and timing
------------------------

Signals keep M2 to M7. Over the lanes they find the core pitches as before,
and each SRAM gives up 2.4 of its 8.4 um of M7 to the two pairs. Run e's
router has 717,856 M7 and 716,121 M6 resources (723,348 and 707,035 in
top-003), routes 296.8 mm of signal wire (300.7 mm) and ends with no fault.
The cut pitches keep the rule deck's spacings: 46 nm between V6 cuts and
between V7 cuts (45 nm), 74 nm between V8 cuts (57 nm), and 34 nm between the
V5 bars (33 nm), and the M8 and M9 straps are at the deck's greatest width,
2.0 um, and 1.0 um apart. The sign-off ``routing`` and ``drc`` checks pass on
run e (no open, short or router fault, and no judged marker in the 87 windows
that the deck ran on). The denser arrays raise the markers of two rules that
stock blocks break too and that are not judged, cuts narrower than the metal
above them::

    V7.M8.AUX.2   11,882 in top-004, 44,549 in run e
    V6.M7.AUX.2    1,613 in top-004,  7,615 in run e

Slack after routing, in ps, from the routed timing report of each build:

============================= ============== ============== ==============
scene                         top-003        top-005b       top-005e
============================= ============== ============== ==============
func SS, setup / hold         +37.4 / +25.2  +28.1 / +22.7  +36.8 / +23.3
func TT, setup / hold         +213.0 / +15.8 +212.0 / +15.1 +209.2 / +16.4
func FF, hold                 +8.8           +9.6           +9.4
shift FF, hold                +8.8           +8.9           +9.4
hold buffers                  1,696          1,973          2,304
============================= ============== ============== ==============

Setup and hold close in every scene. Top-003 predates later constraint
changes, so the differences to it, the hold buffers included, are not the
grid's alone.

Not checked
-----------

Only the ``power``, ``ir``, ``routing`` and ``drc`` checks of the sign-off ran
on these builds, the last two on runs d and e alone (run d's DRC was stopped
unfinished once run e replaced it). Timing, LVS and the rest were not run on
them. The bump map is our assumption until the chip's is known, and the lane's
grid is unchanged, so its own run (0.22%) stands. The global route's margin at
the inner SRAMs' pin columns stays at one track, and a change anywhere in the
grid or the placement can tip the flow over it again.
