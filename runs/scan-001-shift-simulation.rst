scan-001: shift simulation through every chain of the lane and the top
=======================================================================

We now shift a pattern through every scan chain of a level in a gate-level
simulation and compare what comes out with the chain list that the stitch
stage wrote. The lane ran on its routed and its placed database, and the top
on its routed and its placed one. Every chain at both levels shifts as its
list says, and the four SRAMs keep both enables low for the whole shift.

How the check works
-------------------

``flow/scan/sim/scan_sim.py`` takes the netlist that the router writes from a
stage database (``write_verilog``), the level's ``chains.txt`` and the slow
Liberty files. Yosys's ``read_liberty`` turns the Liberty functions into cell
models, the scan flops and lockup latches included. It leaves the clock gates
out, so the script writes their model itself (``latch_posedge_precontrol``,
with ``GCLK = CLK & latch(ENA | SE)``). Fillers and taps have no pins and are
dropped from the simulation copy of the netlist. By default the bench is
built with Verilator and starts from a random state. Where ``SCAN_SIM_RUNNER``
names a simulator that builds and runs in one call, that one runs the same
bench instead (see ``tools/``).

The bench holds ``test_mode`` and ``scan_en`` at 1 and runs ``clk_test`` at
100 MHz on every root. In the lane that means both ``clk_core`` and
``clk_adc``. At the top ``clk_test`` goes in at its own port, and ``clk_core``
and ``clk_adc0`` to ``clk_adc3`` toggle at unrelated periods, so a root mux that
let a functional clock through would garble the shift. Every other input gets
a new random value each cycle, the resets included. Each chain has its own
xorshift stream, and the bench shifts for the longest chain plus 64 cycles.

Because every SDFH passes its data on from QN, a chain of L flops shows the bit
that went in L edges earlier, inverted when L is odd. The checks are these:

=============== ================================================================
check           passes when
=============== ================================================================
structure       every scan flop of the netlist is in exactly one chain, every
                listed cell is a scan flop or a DLL lockup, no other register
                is left outside scan, and the chains cover every ``scan_out`` bit
scan_out        in each cycle after the first L, the output equals the input of
                L edges before, XOR (L mod 2)
flops           the QN of the flop at list position k equals the input of k+1
                edges before, XOR ((k+1) mod 2), for every flop in every cycle
                after the first L
lockups         with the clock low, a lockup's Q equals the QN of the flop in
                front of it
SRAM enables    ``wen_in`` and ``ren_in`` of every SRAM are low at every
                sample, twice a cycle (R9)
lane wiring     top only: ``scan_in[8n+k]`` reaches pin ``scan_in[k]`` of
                ``u_laneN`` through buffers and an even number of inverters,
                ``scan_out[8n+k]`` comes back from ``scan_out[k]`` the same
                way, and every lane sees ``test_mode`` and ``scan_en`` high
=============== ================================================================

The flop check catches an order error that keeps the length, such as two flops
swapped in the list. At the top each lane is a box of shift registers with the
lengths and clock ports of the lane's chain list, because the lane's own run
covers its inside. The box alone would accept two lane chains of equal length
crossed at both ends, so the wiring is also traced in the netlist.

Results
-------

All chains passed at both levels and in both simulators. The lane has 3,267
flops in 8 chains with 2 lockup latches. Chains 3 and 7 each run from their
gated branch onto the few flops on the ungated root, and the latch sits there.
The top has 4,733 flops of its own in 16 chains with no lockup, and passes the
32 lane chains through.

=========== =============== ============================== ============== ======
level       stage           chains                         SRAM enables   result
=========== =============== ============================== ============== ======
tcr_lane    14_final        8 of 8                         no SRAM        pass
tcr_lane    9_detail_place  8 of 8                         no SRAM        pass
agung_tcr   16_fill         16 own and 32 lane chains      4 of 4 low     pass
agung_tcr   10_detail_place 16 own and 32 lane chains      4 of 4 low     pass
=========== =============== ============================== ============== ======

======= ========= ======= ======= ====================
chain   port bit  flops   lockups inverted at scan_out
======= ========= ======= ======= ====================
lane 0  0         366     0       no
lane 1  1         366     0       no
lane 2  2         366     0       no
lane 3  3         366     1       no
lane 4  4         451     0       yes
lane 5  5         451     0       yes
lane 6  6         451     0       yes
lane 7  7         450     1       no
top 0   32        152     0       no
top 1   33        335     0       yes
top 2   34        335     0       yes
top 3   35        335     0       yes
top 4   36        334     0       no
top 5   37        152     0       no
top 6   38        276     0       no
top 7   39        335     0       yes
top 8   40        141     0       yes
top 9   41        407     0       yes
top 10  42        152     0       no
top 11  43        407     0       yes
top 12  44        407     0       yes
top 13  45        407     0       yes
top 14  46        406     0       no
top 15  47        152     0       no
======= ========= ======= ======= ====================

The lane chains appear at the top on bits 8n to 8n+7 for lane n, with the
lengths of the lane rows. In the routed lane 142 of the 3,267 SI pins are
driven through cells that the back end added (138 buffers and 4 inverters),
and the shift still matches the list. From the routed top's report::

    sram g_line[0].u_deskew/u_ring/u_array: wen high in 0, ren high in 0 of 1031 samples, PASS
    times: build 205 s, run 1 s, all 223 s
    scan sim agung_tcr: 52 passed, 0 failed

The four-state runner starts every register at X. Its SRAM samples count an X
on an enable as high, and none was seen from the first cycle on, so the
wrapper's gate holds the enables low before the chains have been loaded.

Bad cases
---------

``make scan-sim-bad`` applies the edits in ``tests/cases/scan`` to the current
chain list and netlist, and expects each run to fail with the lines that its
``.expected`` file lists. Both cases were rejected as expected, in both
simulators and with the same counts.

============================================== ============================================
edit                                           seen
============================================== ============================================
lane chain 2: flop 100 dropped from the list   flop reported in no chain, ``scan_out[2]``
                                               missed 79 of 151 cycles
lane chain 5: flops 200 and 201 swapped        64 flop bits missed, first at position 200,
                                               while ``scan_out[5]`` stayed correct
lane chain 3: lockup listed one flop late      75 lockup bits missed
top: every SRAM ``wen_in`` on ``scan_in[32]``  ``wen_in`` high in 464 of 1,031 samples
                                               at each of the four SRAMs
top: ``test_mode`` of every lane tied low      low in 1,031 of 1,031 samples at each lane
top: lane 0 chains 0 and 1 crossed at both     four wiring failures, while the simulated
ends                                           shift of both chains still passed
============================================== ============================================

The lane's bad run ended with ``scan sim tcr_lane: 5 passed, 3 failed`` and the
top's with ``scan sim agung_tcr: 46 passed, 6 failed``.

Run times
---------

The first Verilator builds compiled the C++ with the default optimization and
kept the 74,000 filler instances of the routed lane. The simulation itself
takes about a second, so we now build without optimization and drop the
pinless cells. The four-state runner needs no C++ build. Every run used at
most two threads on a shared machine, so the times vary by some tens of
seconds.

=========================== ================= ================= =================
make target                 first Verilator   Verilator now     four-state runner
=========================== ================= ================= =================
scan-sim-lane (14_final)    82 s              67 s              11 s
scan-sim-top (placed)       419 s             158 s             not run
scan-sim-top (16_fill)      not run           226 s             23 s
scan-sim-bad                not run           245 s             30 s
=========================== ================= ================= =================

What was not checked
--------------------

The simulation has no delays, so it says nothing of shift timing, which the
shift-mode timing runs cover. The Verilator runs are two-state from a random
start, and X is seen only in the four-state runs. Capture cycles
(``scan_en`` at 0) were not simulated. The SRAM enables are sampled twice a
cycle, so a glitch between samples is not seen. At the top the lanes are
boxes, and their inside rests on the lane run. The lane netlist that gives the
boxes their ports is the routed one for both top stages. The bad lane case
names chain 3 for its lockup, so it must be edited if a new stitch leaves that
chain without one.

Commands
--------

The targets are in the scan section of ``flow/layout.mk``. They depend on the
stage databases, so we ran them with ``-o`` on those files to keep make from
rebuilding the layout::

    make -o build/tcr_lane/14_final.odb -o build/agung_tcr/16_fill.odb scan-sim-lane
    make -o build/tcr_lane/14_final.odb -o build/agung_tcr/16_fill.odb scan-sim-top
    make -o build/tcr_lane/14_final.odb -o build/agung_tcr/16_fill.odb scan-sim-bad
    make -o build/tcr_lane/9_detail_place.odb LANE_SCAN_STAGE=9_detail_place \
      SCAN_SIM_DIR=build/scansim/placed scan-sim-lane
    make -o build/tcr_lane/14_final.odb -o build/agung_tcr/10_detail_place.odb \
      TOP_SCAN_STAGE=10_detail_place SCAN_SIM_DIR=build/scansim/placed scan-sim-top

The four-state runs were the first three commands with ``SCAN_SIM_RUNNER`` set
to the simulator's one-call command and ``SCAN_SIM_DIR=build/scansim/runner``.
