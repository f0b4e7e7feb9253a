# AGUNG-TCR top level: limits from the specification, 1,100 MHz grade (every functional clock 10% faster)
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

[power]
macro_mw.fakeregfile_128x64 = 5.0

[[timing.clock]]
name = ["clk_core"]
modes = ["func"]
period_ns = 0.909
uncertainty_ns = [0.010, 0.0273]

[[timing.clock]]
name = ["clk_adc*"]
modes = ["func"]
period_ns = 1.939
uncertainty_ns = [0.010, 0.0582]

[[timing.clock]]
name = ["clk_test"]
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.010, 0.300]

# port budgets are those of the 1.0 GHz grade: the specification gives them in time, not as a share of the period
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

# the outline of release 1.1, which the grade keeps: four lanes and five 10 um channels across, twice as wide as high, 281.07 x 140.40 um
[[goal]]
figure = "die_area_um2"
min = 38670
max = 40250
