Hand-off
========

This page gives the figures that go with the routed levels when they are
handed on.

Views
-----

``make handoff`` writes the views of each level into a folder of its own,
``build/handoff/tcr_lane`` and ``build/handoff/agung_tcr``. Everything comes
from the level's routed database (``final.odb`` in ``LANE_BUILD`` and
``TOP_BUILD``), except the GDS, which is the flow's merged ``final.gds``.
The views are never committed.

======================== ============================================================
file                     content
======================== ============================================================
``LEVEL.gds``            the layout, with the kit's cells and, at the top, the lane's
                         GDS in each lane instance
``LEVEL.lef``            the abstract: outline, pins, and each layer in use blocked
``LEVEL.v``              the netlist, without fill, taps and decaps, which have no
                         Liberty view
``LEVEL_CORNER.lib``     the timing model of each corner (SS, TT and FF)
``LEVEL_CORNER.spef``    the level's extracted wires, one file a corner
``LEVEL_MODE.sdc``       the constraints of each mode (func and shift), copied from
                         ``constraints/``
``README.txt``           the views with their sizes and checksums, how they were made,
                         and every line of their read-back
======================== ============================================================

Each Liberty view is written in a session that has only its own corner's
libraries loaded, at the top with the lane's hand-off view of the same corner
and the SRAM's typical view. A second corner in the session would give the
fast view the slow clock-to-output, which hides hold misses at the next
level. The view is written from the functional SDC less its
``set_driving_cell`` lines, because a driving cell on a clock port is counted
into every arc of the view. Clocks are propagated, and the wires are extracted
in the same session with the platform's rules, whose SPEF is the view of that
corner. The rules (``rcx_patterns.rules``) hold one corner only, so the three
SPEFs of a level describe the same wires, and the README says so. The lane's
views come out the same as those in ``build/tcr_lane/views`` that the top was
built on.

The SDCs load the sign-off SDC procedures (``SIGNOFF_SDC_PROCS``) for their
port budgets, and the tool that reads them must set ``::clock_tree_built`` to
1 first, so that the budgets follow the clock tree.

Read-back
~~~~~~~~~

Every view is read back by the kind of tool that takes it at the next level.
A read-back that cannot run (a missing file or tool, a crash) fails like one
that finds a fault, and ``make handoff`` fails if any read-back does.

=================== ======================== =====================================================
views               reader                   checks
=================== ======================== =====================================================
Liberty, netlist,   OpenSTA, one session for The kit's libraries of the corner (at the top also the
SDC, SPEF           each corner and mode     lane's hand-off view and the SRAM) and the level's own
                                             view are read. The view's cell has a pin for every port
                                             bit of the netlist, in the same direction, and timing
                                             arcs. The netlist links without a black box, the SDC
                                             is read and names clocks, the SPEF leaves at most 1% of
                                             the drivers bare, and ``report_checks`` gives a setup
                                             and a hold slack.
LEF, GDS            KLayout in batch         The LEF holds the macro and its SIZE. The GDS has one
                                             top cell, named as the level, whose die area equals the
                                             LEF's SIZE and holds every shape. Every GDS layer is in
                                             the platform's layer table, the GDS uses the same
                                             metals as the LEF, every LEF pin has a label of its
                                             name on its metal, and no cell is empty but the SRAM.
=================== ======================== =====================================================

The timer's slacks are printed for the record and are not judged there.
Sign-off and the routed timing reports judge timing.

Results
~~~~~~~

``make handoff`` ran with two threads on the routed databases of runs 006d
(lane) and top-003 (top), with the constraints of commit ``ad8f6f5``. The
lane's LEF and Liberty views came out equal to those in
``build/tcr_lane/views`` but for their first line, which names the tool.

====== ============================ ===========================================================
level  read-back                    result
====== ============================ ===========================================================
lane   timer, SS, TT and FF, both   passes all six: 304 pins match the ports, 578 arc sets,
       modes                        4 of 22,532 drivers without parasitics
lane   KLayout                      fails on the layers, passes the rest: 57.78 x 93.42 um as
                                    in the LEF, 306 pins, M1 to M5 in both
top    timer, SS, TT and FF, both   passes all six: 962 pins match the ports, 1,924 arc sets,
       modes                        113 of 47,914 drivers without parasitics
top    KLayout                      fails on the layers, passes the rest: 281.07 x 140.40 um as
                                    in the LEF, 964 pins, M1 to M9 in both, the SRAM empty
====== ============================ ===========================================================

Both GDS files hold shapes on layer 31/0, which neither the platform's layer
table nor the kit's layer map defines. They are the DEF's regions (the
lane's ``capture_band``, and the top's four south channels, four deskew
regions and ``core_clock``), which the GDS merge reads from the DEF onto the
technology file's region layer and streams out under a free number. They
are no mask data, but another layer map may give 31 a meaning, so the
layout read-back fails until the merge leaves the regions out. The three
SPEFs of a level have the same 22,528 nets and 17.949 pF in the lane, and
47,863 nets and 51.840 pF at the top.

Bad cases
~~~~~~~~~

``make handoff-bad`` copies the lane's folder with ``flow/handoff/bad_views.py``
into ``build/handoff/bad``, cuts the SS Liberty view after 60% of its lines and
renames the GDS top cell, and passes only if each read-back fails with the
exit code and lines that ``tests/cases/handoff/expected_failures.txt`` lists.

=================== ================================ ===================================================
case                input                            seen
=================== ================================ ===================================================
liberty_truncated   SS Liberty view cut at line      ``FAIL liberty view: ... line 11413, syntax error``
                    11,412 of 19,021
gds_misnamed        GDS top cell ``tcr_lane_final``  ``FAIL gds top cell: ... expected [tcr_lane]``
lef_missing         no LEF                           ``FAIL input: no file at ...``
=================== ================================ ===================================================

The same case list run on the good GDS fails, because its output lacks the
top-cell line.

Hold-fix record
---------------

Hold must be met at every corner with hold buffers under 8% of each level's
standard-cell area (Specification, Hold budget). Every figure below comes
from ``make hold-record hold-record-whatif`` with ``HOLD_RECORD_BUILD=build/h3``
and two threads, run on the databases in ``build/tcr_lane`` and
``build/agung_tcr`` with the constraints of commit ``ad8f6f5``, which built
them. The tables are ``runs/hold-record-share.csv``, ``-slack.csv``,
``-flat.csv`` and ``-whatif.csv``, and the classes are those of the
measurements' hold script (scan, SRAM, partition port, ADC capture, other).

Buffer share
~~~~~~~~~~~~

One layout serves every corner, so the as-built share is the same at SS, TT
and FF. These are the routed databases (``final.def``).

============== ============ ============ =========== ============ =========== ==============
level          scan         SRAM         port        ADC capture  other       all (limit 8%)
============== ============ ============ =========== ============ =========== ==============
lane           375, 1.04%   none         3, 0.01%    162, 0.40%   367, 0.99%  907, 2.43%
top            303, 0.38%   244, 0.36%   53, 0.07%   722, 0.97%   374, 0.49%  1,696, 2.27%
============== ============ ============ =========== ============ =========== ==============

The lane's cell area is 3,138.5 um2 and the top's 5,927.4 um2. The top is
that of run top-003, whose own report gives the same 1,696 buffers. Run
measure-001 read 1,589 buffers and 2.10% on the top before it.

Hold before the repair and after routing
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Each level was timed at each corner in a session of its own, with that
corner's libraries alone (at the top with the lane's view of the same
corner), first on the clock-tree database with wires estimated from
placement (``10_cts`` in the lane, ``11_cts`` at the top), then routed with
its SPEF. The tables give the failing endpoints of each class before the
repair, with the class's worst slack in ps.

Lane, before the repair (6,601 endpoints in func, 6,616 in shift):

====== ====== ============== ================ ============= ==========
corner mode   scan           ADC capture      other         worst
====== ====== ============== ================ ============= ==========
SS     func   52 (-42.7)     161 (-13.5)      2 (-0.8)      -42.7
SS     shift  53 (-42.7)     0                5 (-21.1)     -42.7
TT     func   71 (-39.7)     0                0             -39.7
TT     shift  72 (-39.7)     0                27 (-16.8)    -39.7
FF     func   86 (-37.4)     0                7 (-0.8)      -37.4
FF     shift  87 (-37.4)     0                40 (-17.6)    -37.4
====== ====== ============== ================ ============= ==========

No partition port of the lane fails before the repair. Top, before the
repair (10,795 endpoints in func, 10,819 in shift):

====== ====== ============ ============= ============ ============= ============ ==========
corner mode   scan         SRAM          port         ADC capture   other        worst
====== ====== ============ ============= ============ ============= ============ ==========
SS     func   3 (-57.2)    1 (-28.7)     0            152 (-5.7)    11 (-4.9)    -57.2
SS     shift  3 (-72.0)    1 (-28.7)     0            0             33 (-19.7)   -72.0
TT     func   6 (-44.3)    11 (-35.9)    0            0             24 (-9.1)    -44.3
TT     shift  7 (-55.8)    11 (-35.9)    2 (-9.2)     0             36 (-20.5)   -55.8
FF     func   13 (-27.8)   150 (-41.9)   0            0             1 (-0.6)     -41.9
FF     shift  14 (-37.3)   148 (-41.9)   2 (-9.4)     0             31 (-10.1)   -41.9
====== ====== ============ ============= ============ ============= ============ ==========

After routing no endpoint of either level fails at any corner or in either
mode. The worst slack of each level, in ps:

====== ============ ============ ============ ============
corner lane func    lane shift   top func     top shift
====== ============ ============ ============ ============
SS     +24.3        +24.3        +25.2        +23.3
TT     +13.8        +13.8        +15.8        +10.6
FF     +7.7         +7.7         +8.8         +8.8
====== ============ ============ ============ ============

The worst class is scan at every corner, except the top in shift at SS and
TT, where it is other. At SS and FF these sessions agree with the flow's own
routed report of four scenes to 0.1 ps, but for the top's shift mode at SS
(+23.3 ps here, +25.2 ps in the flow), whose port budgets take the mean
arrival of one corner instead of two.

Which corner drives the buffers
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The what-if repeats the repair stage after the clock tree (limits, setup,
then hold, with the flow's margins) on the same clock-tree database with one
corner's libraries loaded, in ``build/h3/whatif_LEVEL_CORNER``. The as-built
repair of that stage times SS and FF together. Buffers, with their area in
um2:

========= =================== ============ ========== ============ ============ =============
level     repair              scan         SRAM       ADC capture  other        all
========= =================== ============ ========== ============ ============ =============
lane      SS alone            136, 10.5    none       109, 8.0     10, 0.8      255, 19.2
lane      TT alone            156, 15.1    none       0            59, 4.4      215, 19.4
lane      FF alone            251, 21.8    none       0            198, 15.2    449, 37.0
lane      as built, SS and FF 303, 26.6    none       161, 11.7    233, 21.0    700, 59.6
lane      as built, routed    375, 32.5    none       162, 12.5    367, 30.9    907, 76.2
top       SS alone            15, 1.1      4, 0.3     160, 11.7    36, 3.1      216, 16.3
top       TT alone            12, 1.1      143, 10.4  0            58, 4.5      216, 16.2
top       FF alone            28, 2.2      339, 27.9  0            43, 3.6      416, 34.2
top       as built, SS and FF 215, 15.8    240, 21.3  160, 11.7    265, 20.8    886, 70.0
top       as built, routed    303, 22.5    244, 21.6  722, 57.4    374, 29.0    1,696, 134.5
========= =================== ============ ========== ============ ============ =============

The port class holds 0 to 6 buffers in every repair of this stage and is
left out of the table (the routed levels hold 3 and 53).

FF drives most of the buffers at both levels. In the lane it needs 449 of
the stage's 700, all of them scan and other, which is where the gated
branches differ most at FF. SS alone drives the ADC capture class, as the
specification expects (Specification, ADC capture hold): 161 capture inputs
fail at SS before the repair and none at TT or FF, and the SS repair puts 109
of its 255 buffers there. At the top, FF drives the SRAM class (339 buffers
alone, 240 as built), and SS again drives the ADC capture class (160 at SS
alone, the same 160 as built). TT drives nothing that FF does not cover. The
two corners together need more buffers in the other class than either alone
(233 in the lane against 10 and 198, 265 at the top against 36 and 43), which
we did not trace further.

The repair after global routing, which no what-if repeats, adds 207 buffers
in the lane and 810 at the top, of which 562 are ADC capture. It times the
wires of the global route, which the sessions before the repair here do not
see, since they use placement estimates.

Across the hierarchy
~~~~~~~~~~~~~~~~~~~~

Flat timing (top with every lane, each level's SPEF) gives the same split.
An endpoint inside a lane takes the class that the lane's DEF gives it, so
a lane register fed from a lane pin is a partition port.

====== ====== ============ ========== ========== =========== ============== ==========
corner mode   scan         SRAM       port       ADC capture other          worst
====== ====== ============ ========== ========== =========== ============== ==========
SS     func   0 (+24.3)    0 (+92.2)  0 (+77.4)  0 (+39.9)   0 (+39.8)      +24.3
SS     shift  0 (+24.3)    0 (+92.2)  0 (+102.3) 0 (+90.1)   **11 (-9.9)**  -9.9
TT     func   0 (+13.8)    0 (+45.8)  0 (+37.8)  0 (+56.9)   0 (+25.5)      +13.8
TT     shift  0 (+13.8)    0 (+45.8)  0 (+61.1)  0 (+55.7)   **24 (-14.3)** -14.3
FF     func   0 (+7.7)     0 (+18.0)  0 (+15.7)  0 (+67.7)   0 (+16.3)      +7.7
FF     shift  **1 (-0.5)** 0 (+18.0)  0 (+38.0)  0 (+37.0)   **47 (-23.4)** -23.4
====== ====== ============ ========== ========== =========== ============== ==========

Most shift-mode misses are the first stages of the lanes' synchronizers
from the clk_adc branch into the clk_core branch (``u_adc_state`` and the
FIFO's ``u_write_ptr_sync``), as in run measure-001 (Flat timing in shift
mode), and fall in the other class: 11 at SS, 24 at TT and 24 at FF. At FF
another 23 are data inputs of the top's configuration decoder
(``u_config/u_decoder/in_data_q``, by up to 2.9 ps), which the top alone
meets, and one is a scan input of the timing loop (0.5 ps). Ports and SRAM
pins, where the two levels' budgets meet, keep at least 15.7 ps at every
corner.

Not covered
~~~~~~~~~~~

The what-if stops after the repair stage that follows the clock tree, so it
says nothing about the corner that drives the repair after global routing.
It ran on two threads where the flow runs on eight (lane) and six (top), so
an as-built rerun may differ by a few buffers. TT is no repair corner of the
flow, and its sessions are given for the record only.

Power
-----

Idle standard-cell power must be at most 15% of full load, measured from the
idle and sustained workloads (Specification, Power states). The figures come
from ``make measure-power`` with two threads, run on 21 December 2026 on the
routed lane (``build/tcr_lane/final.def``) and top
(``build/agung_tcr/final.def``), with sign-off's power check at TT in the
functional mode. The idle run is the bench's ``+test=idle +then=capture``,
counted from 3,192 to 4,852 ns, and the sustained one ``+test=workload``, from
1,704 to 23,800 ns. The activity comes from the final netlists without cell
delays, so glitches are not counted. The table is ``runs/measure-power.csv``.

Each lane's own activity
~~~~~~~~~~~~~~~~~~~~~~~~

The lane's configuration places it at the bench instance ``dut.u_lane0``, and
the power check counts the named instance only. It takes any other instance
as well: ``measure-power-lanes`` writes a copy of the lane's design file that
names ``dut.u_lane1``, ``dut.u_lane2`` or ``dut.u_lane3``, with a copy of the
lane's configuration that uses it, and runs the check once for each lane and
workload. The block is therefore the top's own cells plus four lanes, each
with its own activity.

============================ ============ ============= ==========
scope                        idle (mW)    workload (mW) ratio
============================ ============ ============= ==========
lane 0 (``u_lane0``)         0.224        12.685        1.77%
lane 1 (``u_lane1``)         0.376        12.679        2.96%
lane 2 (``u_lane2``)         0.225        12.675        1.77%
lane 3 (``u_lane3``)         0.224        12.675        1.77%
top, own cells               4.017        24.325        16.51%
block, top and four lanes    5.065        75.039        6.75%
============================ ============ ============= ==========

The block passes with 6.75% against 15%. Taking lane 0 for all four, as
measure-001 did, gives 6.55% on these runs. Lane 1 differs because the idle
case resets its ADC inside the window (3,498 to 3,549 ns).

The top's idle share
~~~~~~~~~~~~~~~~~~~~

The top's own cells draw 4.02 mW in idle, and the lanes together 1.05 mW.
The split below comes from the power check's instance listing of the top.
Cells that drive a clock net form the tree, and those reached from a gate's
output are behind that gate. The rest are booked by module.

================================================== ========== ========== ============
part of the top's own cells                        idle (mW)  share      workload (mW)
================================================== ========== ========== ============
timing loop (``u_timing_loop``)                    1.833      45.6%      6.216
clock tree behind the loop gate                    0.771      19.2%      0.951
clock tree above the gates, root muxes and gates   0.367      9.1%       0.429
configuration and sequencer (``u_config``)         0.354      8.8%       0.355
hold buffers                                       0.244      6.1%       0.314
port buffers                                       0.196      4.9%       0.300
symbol path, leakage alone                         0.096      2.4%       9.945
ring control and scheduler                         0.127      3.2%       0.230
the rest                                           0.029      0.7%       5.586
================================================== ========== ========== ============

The part that the specification expects to stay clocked in idle is small:
the tree above the gates with the root muxes and the seven gates (0.37 mW),
the configuration unit with the power sequencer (0.35 mW) and the core reset
synchronizer (0.007 mW). The hold and port buffers on the ADC inputs (0.44
mW together, nearly all of it in the ADC capture class and on 640 input
buffers) keep switching, because the ADC data go on arriving at the top's pins
in idle. The other gated branches are quiet and draw little more than their
leakage, which is 0.20 mW over all of the top's own cells.

Nearly two thirds of the top's idle power (2.60 mW), however, is the timing
loop's branch, which is clocked for most of the window. The loop gate's enable is the top's
run enable or any lane's ADC reset status (``tcr_config``). The idle case
resets lane 1's ADC at 3,498 ns, and the lane's status bit (``lane_control``)
is written on the lane's gated core clock, whose gate closes in the cycle in
which the reset it reports ends. The bit therefore stays set, and a run of the
RTL bench read the loop gate's enable high from 3,505 ns until idle was left
at 4,856 ns, 81% of the window. The loop gate's tree draws 81% of its
full-load power in idle for the same reason. With the gate closed, the timing
loop and its tree would draw about their leakage (0.07 mW), and we estimate
the top at about 1.5 mW and the block at about 3.4%, but no such run was
made. Whether the status bit should clear once
the reset ends is a question for the RTL.

Not covered
~~~~~~~~~~~

The lanes' power inside the top's run is their Liberty views' figure, so the
top's row is its own cells alone and the lanes come from their own runs.
Glitch power is left out. The idle window ends where idle is left, and the
bench's run then goes on into the capture case, which the window does not
reach.
