# AGUNG-TCR lane partition: limits from the specification
kind = "block"
kit = "asap7"
cells = 44000

[limits]
ir_drop_pct = 0.4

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
