top-002: scan inputs of the lanes' ADC chains bounded
=====================================================

The placed top of run top-001 read a functional WNS of -352.7 ps at SS, while
its clk_core paths had +71 ps. Every failing endpoint was a lane's scan_in pin
whose chain holds clk_adcN registers: the lane's view times those pins against
clk_adc, the top's scan_in ports carry a clk_core budget, and the top's
constraints bounded the crossing only from clk_adc* to clk_core.

The top's functional SDC now gives the other direction the same bound as the
lanes' own crossings (a maximum delay of one clk_core period, ignoring clock
latency, and no hold check between the unrelated clocks). The early sign-off
of the top still passes sdc, constrained and exceptions.

We timed the same placed database again (DEF, lane views from the placed lane,
estimated wires, ideal clocks, 5% OCV, SS, functional mode)::

    worst slack max 71.0
    tns max 0.0
    worst slack min 20.7

====================== ========== ==========
figure                 top-001    top-002
====================== ========== ==========
setup WNS (ps)         -352.7     +71.0
setup TNS (ps)         -4,793.5   0
hold WNS (ps)          +20.6      +20.7
====================== ========== ==========

The worst setup path is still the derotator's input register to the
estimator's fourth-power stage (``u_phase_est/x_b4_q[11]``). The placement
itself was not rerun, and the shift mode was not timed again.
