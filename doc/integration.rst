Integration notes
=================

AGUNG-TCR is a hard block of 281.07 x 140.40 um in ASAP7 for one optical head. It
takes four ADC lanes on separate forwarded clocks and gives the abutting
equalizer words of recovered symbols on clk_core, and software drives it
through in-band packets on clk_core. Inside it are four hardened
``tcr_lane`` partitions and four SRAMs. The chip places one block per head.
Widths, registers and packets are on the interface page, and the budgets
quoted here are derived in the specification.

Ports and edges
---------------

============= ======================================== ============== =================================
group         ports                                    edge           external timing
============= ======================================== ============== =================================
ADC lane N    ``clk_adcN``, ``rst_adcN_n``,            south, under   data changes between 0.15 ns
              ``adcN_data[16P-1:0]``, ``adcN_frame``   lane N         and 1.00 ns after the edge of
                                                                      ``clk_adcN`` at the pin
equalizer     ``eq_valid``, ``eq_data[14P-1:0]``       north          output delay 350 ps
configuration ``cfg_valid``, ``cfg_data[31:0]``,       north          input and output delay 500 ps
              ``cfg_ready``
status        ``sts_valid``, ``sts_data[31:0]``,       north          input and output delay 500 ps
              ``sts_ready``
core clock    ``clk_core``, ``rst_core_n``             north, centre
test          ``clk_test``, ``test_mode``,             west and east  shift mode only
              ``scan_en``, ``scan_in[47:0]``,
              ``scan_out[47:0]``
============= ======================================== ============== =================================

Each lane's ADC group sits under that lane, lane 0 at the west end, so the
four ADCs of a head should be routed to the south edge in X-I, X-Q, Y-I, Y-Q
order from west to east. The external timing is what the block's constraints
assume outside its pins. The Liberty view gives each port's timing against
its clock pin with the block's insertion delay included, so chip timing can
use it directly.

Clocks
------

============ ========================== ========= ==============================================
clock        source                     frequency what the chip must provide
============ ========================== ========= ==============================================
clk_core     chip synthesizer           1.0 GHz   jitter and chip skew within the 30 ps setup
                                                  and 10 ps hold uncertainty of the constraints
clk_adcN     forwarded by ADC N with    468.75    clock and data matched from the ADC to the
             its data                   MHz       block's pins, so the window above holds there
clk_test     tester                     100 MHz   used only while ``test_mode`` is 1
============ ========================== ========= ==============================================

The ADC clocks are asynchronous to clk_core and to each other, and the block
never times one against another. The four ADCs of a head must share one
reference, because the lock-step scheduler needs their average rates to be
equal. Inside the block clk_core reaches every sink within 600 ps of its
port, and each clk_adcN within 350 ps.

Resets
------

``rst_core_n`` resets the top and the core side of all four lanes, and each
``rst_adcN_n`` resets the capture side of lane N alone. Each is active low
and may be asserted and released at any time, in any order, because it is
synchronized inside in each domain that it resets. A reset must stay low for
at least three cycles of its clock while that clock runs, which covers the
two synchronizer stages and the asynchronous edge. The clock gates of a
domain open while its reset is asserted, so a reset works in any power
state.

While clk_core is in reset, ``cfg_ready``, ``sts_valid`` and ``eq_valid``
are 0. The internal reset ends a few cycles after the pin is released.
``cfg_ready`` then rises, and a configuration word offered in that first
cycle is taken. The block then starts an acquisition. An ADC reset alone is
a loss of frame. The other lanes keep running, the configuration is kept,
and the output stream restarts after a new acquisition. The interface page
(Resets) gives the full effect of each reset.

Modes and scan
--------------

=========== ============= =========== ======================================
mode        ``test_mode`` ``scan_en`` clocks
=========== ============= =========== ======================================
functional  0             0           clk_core and clk_adc0 to clk_adc3
shift       1             1           clk_test at all roots, all gates open
=========== ============= =========== ======================================

``test_mode`` is a static strap. Switching it changes the source of each
root clock, so both resets should be asserted after leaving test mode. The
block has 48 chains of at most 500 flops, so a load takes 500 shift cycles
(5 us at 100 MHz). Lane N's eight chains are on ``scan_in`` and ``scan_out``
bits 8N+7 to 8N, and the top's sixteen on bits 47 to 32. No chain crosses a
clock domain, and chains that cross gate branches have a lockup latch there.

Note that the constraints cover the functional and shift modes only.
Capture cycles (``test_mode`` 1 and ``scan_en`` 0) are not a constrained
mode, so capture timing is not signed off. The SRAMs are disabled during
shift and are not covered by scan, and the block contains no memory BIST.

Power states
------------

Software asks for idle by writing 0 to CONTROL.RUN and for run by writing 1.
The sequencer in ``tcr_config`` then closes or opens the clock gates in the
order given on the interface page (Power states). In idle the ADC branches
of all four lanes and all core branches are gated, and only the
configuration logic, the synchronizers and the gate enables stay clocked.
``eq_valid`` stays 0 from the start of idle entry until the delay lines have
filled again after leaving idle.

Both the ADC clocks and clk_core must keep running through idle, because
the handshake with each ADC branch and the configuration stream need them.
The block's idle standard-cell power must be at most 15% of its full-load
power. That ratio comes from the idle and sustained workloads and has not
been measured yet. If clk_core is stopped, ``rst_core_n`` must be asserted
before the block is used again.

ADC frame assumption
--------------------

Each ADC raises its frame flag on the word whose sample 0 starts an ADC
frame, so frames begin on a word boundary. The block takes the four frame
markers of a head to mark the same sampling instant, and it measures how
far apart they arrive in order to align the lanes. The markers may arrive
up to 1,024 ADC samples apart, plus one ADC word of FIFO start offset.

The ADC frame must be longer than 2,048 samples, twice that skew limit, so
that markers of different frames cannot be paired. The block does not check
this, and a shorter frame can give a wrong alignment without any error
being flagged.

Power supply
------------

The block has one supply pair, VDD and VSS, on M8 and M9 straps, and it
expects a source at each bump above it, on the chip's regular bump pitch.
Its static IR drop budget is 2.5% in the top and 0.4% in the lanes, 2.9% in
all from the bumps to the cells, and anything outside the bumps belongs to
the chip. A first estimate puts full-load power at 68 to 78 mW, of which
each SRAM counts as 5 mW.

Hand-off views
--------------

The Makefile builds all views for both levels from the routed databases that
it makes from the checkout.

=========== ===================================================================
view        content
=========== ===================================================================
GDS         the merged layout with the standard cells and the four SRAMs
LEF         outline, pins and blockages, with signal routing up to M5 in a lane
            and M7 in the top, and M8 and M9 for power
Liberty     timing views at SS, TT and FF for the functional mode
netlist     routed Verilog, with the four lanes as instances of ``tcr_lane``
SPEF        extracted parasitics for each corner
SDC         constraints for each mode, functional and shift
=========== ===================================================================

The SRAM is the kit's ``fakeregfile_128x64`` (8.36 x 33.6 um). Its Liberty
view is typical only, so SRAM timing carries a 10% derate, and all figures
that rest on it are estimates.
