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

``make handoff`` ran with two threads on the clean rebuild of commit
``f975fc2`` (``runs/signoff-001-clean-rebuild.rst``), from the routed
databases in ``build/tcr_lane`` and ``build/agung_tcr``. The lane's LEF and
Liberty views came out byte for byte equal to those in
``build/tcr_lane/views``.

====== ============================ ===========================================================
level  read-back                    result
====== ============================ ===========================================================
lane   timer, SS, TT and FF, both   passes all six: 304 pins match the ports, 578 arc sets,
       modes                        4 of 22,539 drivers without parasitics
lane   KLayout                      passes: 57.78 x 93.42 um as in the LEF, 306 pins, M1 to M5
                                    in both, every layer in the platform's table
top    timer, SS, TT and FF, both   passes all six: 962 pins match the ports, 1,924 arc sets,
       modes                        141 of 49,354 drivers without parasitics
top    KLayout                      passes: 281.07 x 140.40 um as in the LEF, 964 pins, M1 to
                                    M9 in both, every layer in the platform's table, the SRAM
                                    empty
====== ============================ ===========================================================

The lane's GDS holds 30 layers and the top's 42, all of them in the
platform's layer table. The three SPEFs of a level have the same 22,535 nets
and 17.897 pF in the lane, and 49,305 nets and 52.404 pF at the top.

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
from the clean rebuild of commit ``f975fc2``
(``runs/signoff-001-clean-rebuild.rst``), on which ``make hold-record`` and
``make hold-record-whatif`` ran with their defaults. They read the databases
in ``build/tcr_lane`` and ``build/agung_tcr``, work in ``build/hold_record``
and use four threads. The tables are ``runs/hold-record-share.csv``,
``-slack.csv``, ``-flat.csv`` and ``-whatif.csv``, and the classes are those
of the measurements' hold script (scan, SRAM, partition port, ADC capture,
other).

Buffer share
~~~~~~~~~~~~

One layout serves every corner, so the as-built share is the same at SS, TT
and FF. These are the routed databases (``final.def``).

============== ============ ============ =========== ============= =========== ==============
level          scan         SRAM         port        ADC capture   other       all (limit 8%)
============== ============ ============ =========== ============= =========== ==============
lane           327, 0.92%   none         3, 0.01%    235, 0.56%    349, 0.94%  914, 2.42%
top            178, 0.22%   168, 0.26%   16, 0.02%   1,431, 1.94%  405, 0.52%  2,198, 2.96%
============== ============ ============ =========== ============= =========== ==============

The lane's cell area is 3,138.5 um2 and the top's 6,127.6 um2. The flow's
own routed report of each level (``routed_hold_buffers.rpt``) gives the same
914 and 2,198 buffers, though it sorts them into classes by rules of its own.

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
SS     shift  54 (-42.7)     0                4 (-20.8)     -42.7
TT     func   71 (-39.7)     0                0             -39.7
TT     shift  72 (-39.7)     0                22 (-16.2)    -39.7
FF     func   86 (-37.4)     0                7 (-0.8)      -37.4
FF     shift  87 (-37.4)     0                41 (-16.7)    -37.4
====== ====== ============== ================ ============= ==========

No partition port of the lane fails before the repair. Top, before the
repair (10,795 endpoints in func, 10,819 in shift):

====== ====== ============ ============= ============ ============= ============ ==========
corner mode   scan         SRAM          port         ADC capture   other        worst
====== ====== ============ ============= ============ ============= ============ ==========
SS     func   4 (-49.0)    0             0            67 (-6.5)     7 (-1.8)     -49.0
SS     shift  4 (-63.9)    0             0            0             32 (-16.7)   -63.9
TT     func   5 (-38.5)    7 (-10.7)     0            0             14 (-6.4)    -38.5
TT     shift  5 (-50.1)    7 (-10.7)     0            0             34 (-17.9)   -50.1
FF     func   11 (-33.5)   185 (-24.9)   0            0             21 (-8.8)    -33.5
FF     shift  11 (-43.1)   184 (-24.9)   1 (-4.7)     0             35 (-18.4)   -43.1
====== ====== ============ ============= ============ ============= ============ ==========

After routing no endpoint of either level fails at any corner or in either
mode. The worst slack of each level, in ps:

====== ============ ============ ============ ============
corner lane func    lane shift   top func     top shift
====== ============ ============ ============ ============
SS     +24.2        +24.2        +20.6        +20.6
TT     +13.3        +13.3        +14.7        +14.7
FF     +7.1         +7.1         +9.6         +9.6
====== ============ ============ ============ ============

The worst class is scan at every corner, in both modes and at both levels.
These sessions agree to 0.1 ps with the flow's own routed report, which
times the same six scenes.

Which corner drives the buffers
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The what-if repeats the repair stage after the clock tree (limits, setup,
then hold, with the flow's margins) on the same clock-tree database with one
corner's libraries loaded, in ``build/hold_record/whatif_LEVEL_CORNER``. The
as-built repair of that stage times SS and FF together. Buffers, with their
area in um2:

========= =================== ============ ========== ============== ============ =============
level     repair              scan         SRAM       ADC capture    other        all
========= =================== ============ ========== ============== ============ =============
lane      SS alone            137, 10.5    none       109, 8.0       10, 0.9      256, 19.3
lane      TT alone            141, 13.9    none       0              28, 2.2      169, 16.1
lane      FF alone            252, 21.9    none       0              204, 15.6    456, 37.5
lane      as built, SS and FF 302, 26.8    none       161, 11.7      228, 20.6    694, 59.3
lane      as built, routed    327, 28.7    none       235, 17.7      349, 29.4    914, 76.1
top       SS alone            11, 0.9      2, 0.2     87, 6.3        33, 2.7      135, 10.2
top       TT alone            10, 0.8      71, 5.2    0              42, 3.5      128, 10.0
top       FF alone            32, 2.5      308, 23.3  0              68, 5.4      412, 31.6
top       as built, SS and FF 132, 9.9     166, 15.9  87, 6.3        310, 23.9    701, 56.6
top       as built, routed    178, 13.4    168, 16.0  1,431, 118.6   405, 31.9    2,198, 181.4
========= =================== ============ ========== ============== ============ =============

The port class holds 0 to 6 buffers in every repair of this stage and is
left out of the table (the routed levels hold 3 and 16).

FF drives most of the buffers at both levels. In the lane it needs 456
buffers alone against the stage's 694, all of them scan and other. SS alone
drives the ADC capture class, as the specification expects (Specification,
ADC capture hold). In the lane 161 capture inputs fail at SS before the
repair and none at TT or FF, and the SS repair puts 109 of its 256 buffers
there. At the top, FF drives the SRAM class (308 buffers alone, 166 as
built), and SS again drives the ADC capture class (87 at SS alone, the same
87 as built). TT alone needs no more buffers than FF alone in any class but
the top's port class (5 against 4). The two corners together need more
buffers in the other class than either alone (228 in the lane against 10
and 204, 310 at the top against 33 and 68), and at the top also in the scan
class (132 against 11 and 32). We did not trace this further.

The repair after global routing, which no what-if repeats, adds 220 buffers
in the lane and 1,497 at the top, of which 1,344 are ADC capture. Detailed
routing adds none. This repair times the wires of the global route, which
the sessions before the repair here do not see, since they use placement
estimates.

Across the hierarchy
~~~~~~~~~~~~~~~~~~~~

Flat timing (top with every lane, each level's SPEF) gives the same split.
An endpoint inside a lane takes the class that the lane's DEF gives it, so
a lane register fed from a lane pin is a partition port.

====== ====== ============ ========== ========== =========== ============== ==========
corner mode   scan         SRAM       port       ADC capture other          worst
====== ====== ============ ========== ========== =========== ============== ==========
SS     func   0 (+20.6)    0 (+90.7)  0 (+67.7)  0 (+30.2)   0 (+47.7)      +20.6
SS     shift  0 (+20.6)    0 (+90.7)  0 (+78.9)  0 (+67.9)   0 (+42.8)      +20.6
TT     func   0 (+13.3)    0 (+44.3)  0 (+30.7)  0 (+49.2)   0 (+29.6)      +13.3
TT     shift  0 (+13.3)    0 (+44.3)  0 (+50.7)  0 (+33.6)   0 (+19.3)      +13.3
FF     func   0 (+7.1)     0 (+17.1)  0 (+46.4)  0 (+58.0)   0 (+10.1)      +7.1
FF     shift  0 (+7.1)     0 (+17.1)  0 (+30.3)  0 (+19.2)   0 (+5.9)       +5.9
====== ====== ============ ========== ========== =========== ============== ==========

No endpoint fails in flat timing at any corner or in either mode. The
closest is the first stage of lane 0's write-pointer synchronizer in the
capture FIFO (``u_lane0/u_capture/u_fifo/u_write_ptr_sync``), with 5.9 ps at
FF in shift mode, and lane 3's follows with 6.5 ps. Ports and SRAM pins,
where the two levels' budgets meet, keep at least 17.1 ps at every corner.

Not covered
~~~~~~~~~~~

The what-if stops after the repair stage that follows the clock tree, so it
says nothing about the corner that drives the repair after global routing.
It ran on four threads where the flow's repair runs on eight (lane) and six
(top), so an as-built rerun may differ by a few buffers. TT is no repair
corner of the flow, and its sessions are given for the record only.

Power
-----

Idle standard-cell power must be at most 15% of full load, measured from the
idle and sustained workloads (Specification, Power states). The figures come
from the clean rebuild of commit ``f975fc2``
(``runs/signoff-001-clean-rebuild.rst``), on which ``make measure-power`` ran
with two threads a run on the routed lane (``build/tcr_lane/final.def``) and
top (``build/agung_tcr/final.def``), with sign-off's power check at TT in the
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
lane 0 (``u_lane0``)         0.235        12.681        1.85%
lane 1 (``u_lane1``)         0.386        12.675        3.05%
lane 2 (``u_lane2``)         0.235        12.671        1.86%
lane 3 (``u_lane3``)         0.234        12.671        1.85%
top, own cells               4.155        24.525        16.94%
block, top and four lanes    5.246        75.223        6.97%
============================ ============ ============= ==========

The block passes with 6.97% against 15%. Taking lane 0 for all four, as
measure-001 did, gives 6.77% on these runs. Lane 1 differs because the idle
case resets its ADC inside the window (3,498 to 3,549 ns).

The top's idle share
~~~~~~~~~~~~~~~~~~~~

The top's own cells draw 4.16 mW in idle, and the lanes together 1.09 mW.
The split below comes from the power check's instance listing of the top.
Cells that drive a clock net form the tree, and those reached from a gate's
output are behind that gate. The rest are booked by module.

================================================== ========== ========== ============
part of the top's own cells                        idle (mW)  share      workload (mW)
================================================== ========== ========== ============
timing loop (``u_timing_loop``)                    1.760      42.4%      6.035
clock tree behind the loop gate                    0.848      20.4%      1.045
clock tree above the gates, root muxes and gates   0.369      8.9%       0.423
configuration and sequencer (``u_config``)         0.357      8.6%       0.357
hold buffers                                       0.380      9.1%       0.421
port buffers                                       0.221      5.3%       0.329
symbol path, leakage alone                         0.071      1.7%       9.877
ring control and scheduler                         0.126      3.0%       0.231
the rest                                           0.024      0.6%       5.808
================================================== ========== ========== ============

The part that the specification expects to stay clocked in idle is small:
the tree above the gates with the root muxes and the seven gates (0.37 mW),
the configuration unit with the power sequencer (0.36 mW) and the core reset
synchronizer (0.007 mW). The hold and port buffers on the ADC inputs (0.60
mW together, nearly all of it in the ADC capture class and on 640 input
buffers) keep switching, because the ADC data go on arriving at the top's pins
in idle. The other gated branches are quiet and draw little more than their
leakage, which is 0.15 mW over all of the top's own cells.

Nearly two thirds of the top's idle power (2.61 mW), however, is the timing
loop's branch, which is clocked for most of the window. The loop gate's enable is the top's
run enable or any lane's ADC reset status (``tcr_config``). The idle case
resets lane 1's ADC at 3,498 ns, and the lane's status bit (``lane_control``)
is written on the lane's gated core clock, whose gate closes in the cycle in
which the reset it reports ends. The bit therefore stays set, and a run of the
RTL bench read the loop gate's enable high from 3,505 ns until idle was left
at 4,856 ns, 81% of the window. The loop gate's tree draws 81% of its
full-load power in idle for the same reason. With the gate closed, the timing
loop and its tree would draw about their leakage (0.05 mW), and we estimate
the top at about 1.6 mW and the block at about 3.6%, but no such run was
made. Release 1.1 clears the bit once the reset ends (below), and its run
reads 1.58 mW and 3.56%.

Not covered
~~~~~~~~~~~

The lanes' power inside the top's run is their Liberty views' figure, so the
top's row is its own cells alone and the lanes come from their own runs.
Glitch power is left out. The idle window ends where idle is left, and the
bench's run then goes on into the capture case, which the window does not
reach.

Release 1.1
-----------

``make eco-scripts`` runs the same scripts on the databases of release 1.1
(the ECO lane of ``build/eco/tcr_lane`` and the 1.0 top around it in
``build/eco/agung_tcr``), with the views in ``build/eco/handoff`` and the
tables in ``runs/1.1``. The figures below are from run signoff-002.

The hand-off views are the same eleven a level, and 7 of 7 read-backs pass
at each level. The lane's views differ from 1.0's only by the ECO's cells
inside, since its pins, outline and clock tree are kept.

The ECO adds no hold buffer, so the buffer share is that of 1.0 (lane 914,
2.42%; top 2,198, 2.96%). After routing no endpoint of either level fails at
SS, TT or FF in either mode. The lane's worst slacks are +24.2, +13.2 and
+7.1 ps at SS, TT and FF (1.0: +24.2, +13.3, +7.1), and flat timing's worst is
+6.1 ps at FF in shift (1.0: +5.9). The ECO's own paths had at least +14.9 ps
of hold at FF at global route. The tables are ``runs/1.1/hold-record-*.csv``.

The idle to full-load ratio falls from 6.97% to 3.56%, because the top's
loop gate now closes once the lane's ADC-reset status bit has followed the
reset in idle:

================================================== ========== ========== ============
part (``runs/1.1/measure-power.csv``)              1.0 idle   1.1 idle   workload
================================================== ========== ========== ============
top's own cells                                    4.155 mW   1.577 mW   24.525 mW
of which the loop gate's tree                      0.848      0.033      1.045
of which the timing loop                           1.760      0.120      6.035
four lanes, each with its own activity             1.091      1.099      50.71
block, idle to full load                           6.97%      3.56%      limit 15%
================================================== ========== ========== ============


Release 1.2, the 1,100 MHz grade
--------------------------------

``make grade-scripts`` runs the same scripts on the grade's databases
(``build/g1100``), with the views in ``build/g1100/handoff`` and the tables in
``runs/1.2``. The figures below are from the development build of run
grade-003 (grade-002's layout with four clk_test leg buffers in another
threshold voltage), beside release 1.1's from run signoff-002. The hand-off views are
the same eleven a level, and 7 of 7 read-backs pass at each level.

Both levels were laid out again, so the hold buffers are the grade's own. The
lane keeps its share within 0.2 points of release 1.1's. At the top the SRAM
class grew, because the faster clock leaves the SRAM pins less room, while the
ADC capture and other classes shrank, the latter also because 25 buffers came
out after routing (``flow/top/hold_trim.tcl``, run grade-002):

============== ================= ================= ================= =================
class          lane 1.1          lane 1.2          top 1.1           top 1.2
============== ================= ================= ================= =================
scan           327 (0.92%)       315 (0.89%)       178 (0.22%)       198 (0.25%)
SRAM           none              none              168 (0.26%)       288 (0.43%)
port           3 (0.01%)         1 (0.00%)         16 (0.02%)        25 (0.04%)
ADC capture    235 (0.56%)       252 (0.57%)       1,431 (1.94%)     1,252 (1.74%)
other          349 (0.94%)       457 (1.18%)       405 (0.52%)       341 (0.46%)
all            914 (2.42%)       1,025 (2.65%)     2,198 (2.96%)     2,104 (2.91%)
============== ================= ================= ================= =================

One layout serves every corner, so each share holds at SS, TT and FF. After
routing no endpoint of either level fails at any corner in either mode. The
worst slacks of the lane are +20.0, +12.3 and +5.3 ps at SS, TT and FF
(release 1.1: +24.2, +13.2, +7.1), those of the top +26.3, +16.6 and +6.4 ps
(release 1.1: +20.6, +14.7, +9.6), and flat timing's worst is +5.3 ps at FF in
shift (release 1.1: +6.1; +3.7 before the clk_test legs were retimed after
routing, run grade-003). Before the repair, FF binds as before: the lane's
scan class misses by 37.8 ps at 81 endpoints, and the top's SRAM class at 170
endpoints by up to 21.3 ps. The tables are ``runs/1.2/hold-record-*.csv``.

The idle to full-load ratio is 3.51% at the grade (release 1.1: 3.56%), with
2.94 mW in idle against 83.7 mW at full load for the top's own cells and each
lane's own activity (``runs/1.2/measure-power.csv``). Both rise by about the
clock ratio, so the ratio stays.
