top-001: top placement on the placed lane views
===============================================

We took the top through detailed placement on the lane's LEF and SS view,
both written from the lane's detailed placement (run 005, 57.78 x 93.42 um),
with the top netlist at ten samples a cycle (32,592 cells, 4,733 flops) and
four threads. The floorplan stage derived the outline from the lane's LEF::

    die 281.070 x 140.400 um (5185 sites, 516 rows, margin 0.54), aspect 2.0019
    channels west to east 9.936 10.044 10.044 10.044 9.882 um
    south channel 5.94 um, strip above the lanes 40.500 um
    room under each SRAM 6.864 um for a keep-out of 3.24 (lane 1.08, SRAM 2.16)

The SRAMs fit in the strip with their halos, so the lane outline needs no
change. The die is 281.07 x 140.40 um rather than the 262 x 131 um of the
integration notes, because the lane grew from 53 x 86 um.

In timing-driven global placement the cells on the SRAM pins settled on the
far side of all four SRAMs, and registers at the lanes' north pins went
down into the channels beside the lanes, as if each macro pin sat at its
macro's centre. Placement by wire length puts them on the pin side, so the
top now places by wire length and leaves the timing to repair. Even so, 324
of the 608 deskew registers stayed away from their SRAM's pin edge, so each
deskew unit is held to a band 10.8 um wide at that edge. The top's seven
clock gates went wherever their enable logic drew them (the symbol gate
ended up 80 um west of its branch), so they now share a small region with
the root mux at the clk_core pin. Repair keeps 50 ps of setup in hand,
which was worth 16 ps of clk_core slack in one pair of runs.

All runs below start from the same netlist and lane views. Slack is at SS in
the functional mode, with ideal clocks, estimated wires, 5% OCV and 30 ps of
setup uncertainty. TD is timing-driven placement and WL placement by wire
length.

============================== ========= ========= ========= ========= ========= =========
placement                      TD        TD        WL        WL        WL        WL
deskew bands                   none      10.8 um   none      10.8 um   21.6 um   10.8 um
clock gates at the root        no        no        no        no        no        yes
repair margin                  0         0         50 ps     50 ps     50 ps     50 ps
============================== ========= ========= ========= ========= ========= =========
clk_core setup slack (ps)      +112.9    +74.5     +76.5     +55.8     +0.1      +71.1
setup slack, all groups (ps)   -347.7    -353.4    -353.0    -353.6    -352.4    -352.7
hold slack (ps)                +21.1     +21.4     +22.1     +20.4     +16.0     +20.6
top cell area (um2)            5,946     6,062     5,797     5,798     5,895     5,871
wire length (mm)               247.7     284.8     211.8     239.6     269.8     251.1
deskew registers off the edge  582       0         324       0         0         0
============================== ========= ========= ========= ========= ========= =========

The last column is the flow as it stands. Between these placements the
clk_core slack moves by 40 ps or more with no clear trend, and all of them
meet the goal. The bands cost wire, and a wider band cost more, which looks
as if the placer keeps other cells out of a band. The worst clk_core path
now runs from the derotator's input register ``in_data_q[2]`` to the
estimator's ``x_b4_q[11]`` through 29 cells, 17 of them SLVT. SLVT cells are
23.5% of the top's cells. The final reports read::

    scene          setup ps    setup TNS    hold ps     hold TNS
    func_slow        -352.7      -4793.5       20.6          0.0
    shift_slow        667.3          0.0       20.6          0.0
    top cells 46840, 5871.0 um2, 41.16% of the rows

The negative slack is on the scan inputs of the lanes alone. In the lane's
view each ``scan_in`` pin that feeds an ADC-domain chain has a setup check
against ``clk_adc``, and the top's functional constraints give ``scan_in`` a
clk_core budget with no bound from clk_core to the ADC clocks. The pair of
unrelated edges then leaves about 280 to 350 ps short. With a bound of one core
period from clk_core to the four ADC clocks and no hold check, as the lane's
own constraints have it, added in a scratch session only, the functional
scene reads +71.0 ps of setup and no negative slack.

Not checked yet: the clock trees (clocks are ideal, and the clk_test net to
the five root muxes is still one net with 480 to 850 ps of slew), the TT and
FF corners, routing and congestion, IR drop (the grid was only checked for
connectivity), and whether the router reaches the lane pins through the
lane LEF's full M1 to M5 blockage. We did not find out why timing-driven
placement misplaces the cells on macro pins.
