002: lane outline from the placed area
======================================

The trial outline was a core of 974 sites by 318 rows (52.60 x 85.86 um,
4,516 um2), taken from a first estimate. After scan swap, placement and
repair, the lane held 2,463 um2 of cells with taps, 54.5%, which is outside
the 58% target and its tolerance of 2 points::

    cell area 2463.2 um2, core 4515.9 um2, utilization 54.54%
    core for 58%: 945 sites by 308 rows (51.030 by 83.160 um)

At 58% the lane needs 2,463 / 0.58 = 4,247 um2. We kept the aspect ratio of
about 1.63, taller than wide, and set the core to 945 sites by 308 rows
(51.03 x 83.16 um, 4,244 um2). The die adds 0.54 um on each side, so the
outline is 52.11 x 84.24 um. The rerun on the same netlist landed on the
target::

    cell area 2461.1 um2, core 4243.7 um2, utilization 58.00%

============================ ================ ================
                             974 x 318        945 x 308
============================ ================ ================
core (um2)                   4,516            4,244
cell area with taps (um2)    2,463            2,461
utilization                  54.5%            58.0%
func setup slack at SS       +18.4 ps         +17.3 ps
func hold slack at SS        +21.6 ps         +19.9 ps
shift hold slack at SS       +7.3 ps          +7.5 ps
============================ ================ ================

The outline is smaller than the planned 53 x 86 um because this netlist has
about 14,000 cells rather than the planned 22,000. A later netlist (13,925
cells, 2,647 flops) placed at 57.6%, inside the tolerance. Routing, the clock
tree and hold repair, which add area, have not been run on this outline.
