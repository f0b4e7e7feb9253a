004: lane outline for ten samples a cycle
=========================================

The lane netlist grew to 17,615 cells and 3,267 flops when the package moved
to ten samples a cycle, with every register of the RTL kept. In the outline
of run 002 (945 sites by 308 rows) the placed lane read::

    cell area 3040.0 um2, core 4243.7 um2, utilization 71.64%
    core for 58%: 1050 sites by 342 rows (56.700 by 92.340 um)

The flow itself needed one change for the wider ADC bus. The frame flop's
pin sits beside the clock pin at the middle of the south edge, where a row
tap, the ADC clock gate and the neighbouring capture flops already took every
site within eight sites of it. The search for free sites now looks 40 sites
either side in all eight band rows and takes the nearest one in x plus y.

We set the core to 1,050 sites by 342 rows (56.70 x 92.34 um, 5,236 um2) at
the same aspect ratio, so the die is 57.78 x 93.42 um. In that run repair
had moved some flops to RVT (the worst setup path ended on one), while the
plan keeps flops in LVT. RVT scan flops are now barred from repair, which
gave the last column.

============================ ============ ============ ============
                             945 x 308    1,050 x 342  1,050 x 342,
                                                       no RVT flops
============================ ============ ============ ============
core (um2)                   4,244        5,236        5,236
cell area with taps (um2)    3,040        3,063        3,057
utilization                  71.6%        58.5%        58.4%
worst capture flop distance  2.0 um       2.0 um       2.0 um
func setup slack at SS       +11.1 ps     +25.6 ps     +11.4 ps
func hold slack at SS        +24.9 ps     +15.4 ps     +17.9 ps
shift hold slack at SS       +7.5 ps      +7.6 ps      +7.4 ps
SLVT share of cells          6.6%         8.5%         5.6%
============================ ============ ============ ============

Barring the RVT flops also changed the placement, and we did not separate
how much of the 14 ps of setup slack went to each. Setup still meets.

The lane is now about 9% wider and 9% taller than the planned 53 x 86 um,
so the top's row of lanes grows from 262 um to about 281 um wide. That is
the top floorplan's to absorb and has not been checked. Clock tree, hold
repair and routing have not been run on this outline.
