003: capture flops and clock gates held at their pins
=====================================================

The ADC capture flops must sit within a few um of their pins, and each clock
gate next to the clock pin that it gates. A fence along the south edge alone
did not do it. The placer pulls each capture flop toward the eight FIFO words
that it feeds, and the clock gates toward the middle of their loads. Holding
the cells next to their pins for global placement only was not enough either,
because the placement improver after legalization moved them again.

The flow now places each gate and each capture flop on the free sites nearest
its pin before global placement, and keeps them FIRM through repair and
detailed placement. The ADC pins are spread evenly in bit order so that the
flops, 1.35 um wide, fit above them in four of the eight band rows.

All three runs used the netlist of 13,925 cells and 2,647 flops and the
945 x 308 outline. The figures are from ``flow/check_floorplan.py`` and the
placed timing report.

================================ ============ ============== ===========
                                 fence only   held for       held FIRM
                                              global place   (the flow)
================================ ============ ============== ===========
capture flops over 3 um away     63           4              0
worst capture flop distance      7.9 um       3.2 um         2.5 um
ADC gate to clk_adc              19.8 um      9.1 um         within 2 um
core gate to clk_core            34.3 um      3.6 um         within 2 um
func setup slack at SS           +15.9 ps     +15.8 ps       +14.2 ps
shift hold slack at SS           +7.4 ps      +7.3 ps        +7.5 ps
================================ ============ ============== ===========

Distances are from the pin to the cell centre, in x plus y. The cost in setup
slack is within the run-to-run spread. Note that later stages see these
cells as FIRM. A resize that makes one of them wider can then collide with a
neighbour, which was not seen here because repair left them alone.
