# AGUNG-TCR top level: limits from the specification, low-power release (standard-cell power 10% below release 1.1's)
kind = "block"
kit = "asap7"
# cells is the size check's planned figure, which it allows to grow by half. It is set at
# twice this level's own estimate of about 20,000, because synthesis settings alone move
# the count by that much, so it bounds the netlist and does not restate the estimate.
cells = 40000

[limits]
ir_drop_pct = 2.5

[routing]
top_layer = "M7"
top_supply_layer = "M9"

# power on the sustained workload, in the functional mode at the typical corner, as for release 1.1
[power]
mode = "func"
corner = "TT"
macro_mw.fakeregfile_128x64 = 5.0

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

[[timing.port]]
name = ["adc*_data*", "adc*_frame"]
modes = ["func"]
input_ns = [0.15, 1.00]
against = "pin"

[[timing.port]]
name = ["cfg_*", "sts_*"]
modes = ["func"]
input_ns = [0.0, 0.5]
output_ns = [0.0, 0.5]

[[timing.port]]
name = ["eq_*"]
modes = ["func"]
output_ns = [0.0, 0.35]

# sustained output at 0.45 symbols per polarization per cycle for each lane sample
[[goal]]
figure = "symbol_rate_margin"
value = "bench_symbols_per_kcycle - 450 * bench_samples_per_cycle"
min = 0

# the outline of release 1.1, which this release keeps: four lanes and five 10 um channels across, twice as wide as high, 281.07 x 140.40 um
[[goal]]
figure = "die_area_um2"
min = 38670
max = 40250

# the top's own cells: release 1.0's top, whose cells release 1.1 keeps, read 66.4 mW with 42.3 mW in its
# macros, so about 24.1 mW, and this release takes 10% off it; the lanes are held by their own limits
[[goal]]
figure = "own_cell_power_mw"
value = "power_mw - macro_power_mw"
max = 21.7
