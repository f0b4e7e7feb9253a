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

Each run named ``+test=NAME`` reads the folder ``tests/cases/NAME/``. All
files are for ``$readmemh``, one value per line.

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
cycles (the word index) for kinds 8 and 9:

==== ================================================================
kind meaning
==== ================================================================
1    assert ``rst_core_n`` (low)
2    release ``rst_core_n``
3    configuration write: ``arg`` is the address, the next event line holds
     the data in its low 32 bits (kind 0)
4    CONTROL.RUN = 0 (enter idle), as a configuration write
5    CONTROL.RUN = 1 (leave idle)
6    REACQUIRE
7    from this cycle on, no output word may appear until the next segment
8    assert ``rst_adcN_n`` of lane ``arg``
9    release ``rst_adcN_n`` of lane ``arg``
==== ================================================================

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
idle              idle entered at full load, ADC clocks running, then run again (R8, R17)
reset_core        ``rst_core_n`` alone in mid-traffic, and a configuration access in
                  the first cycle after it (R7)
reset_adc0 .. 3   each ``rst_adcN_n`` alone in mid-traffic at the skew limit (R7)
skew              1,024 ADC samples of skew, a lane started late and a drift ramp (R3)
drift             fixed lane drifts of 0.1 and 0.5 output samples (R2)
phase             the phase and loop-output case of R1, with a +50 ppm symbol offset
config            packets with ``sts_ready`` held low, malformed and unknown packets
config, test mode the config case with ``+variant=test_mode``: ``test_mode`` is 1,
                  the design follows clk_test and ignores clk_core, and the status,
                  FIFO overflow and underflow and sticky clearing are checked
                  around ADC resets and a core reset
================= ==============================================================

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
At the freeze the bench passes all eleven runs bit for bit against the model,
coverage reaches 99.1% of lines and 97.5% of branches at the top and 100% of
both in the lane, and the routed lane passes its whole sign-off but for the
mutant score, which is a matter of the bench. From here on an RTL change
needs a reason from a report, a review case or a failing test, and is
recorded in ``runs/`` with it. Coverage joins the sign-off checks that CI
runs at both levels.
