# AGUNG-TCR lane partition: limits from the specification, low-power release (standard-cell power 10% below release 1.1's)
kind = "block"
kit = "asap7"
# cells is the size check's planned figure, which it allows to grow by half. It is set at
# twice this level's own estimate of about 22,000, because synthesis settings alone move
# the count by that much, so it bounds the netlist and does not restate the estimate.
cells = 44000

[limits]
ir_drop_pct = 0.4

# power on the sustained workload, in the functional mode at the typical corner, as for release 1.1
[power]
mode = "func"
corner = "TT"

[routing]
top_layer = "M5"
top_supply_layer = "M5"

[[timing.clock]]
name = ["clk_core"]
modes = ["func"]
period_ns = 1.0
uncertainty_ns = [0.010, 0.030]

[[timing.clock]]
name = ["clk_adc*"]
modes = ["func"]
period_ns = 2.133
uncertainty_ns = [0.010, 0.064]

[[timing.clock]]
name = ["clk_test"]
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.010, 0.300]

# the outline of release 1.1, which this release keeps: 1,050 sites by 342 rows of core at 58% placed utilization, 57.78 x 93.42 um
[[goal]]
figure = "die_area_um2"
min = 5290
max = 5510

# release 1.1's lane reads 12.67 mW on the sustained workload, and this release takes 10% off it
[[goal]]
figure = "power_mw"
max = 11.40
