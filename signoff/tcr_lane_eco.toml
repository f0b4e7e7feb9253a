include = "signoff/tcr_lane.limits.toml"
design = "build/eco/source/designs/tcr_lane.json"

# Release 1.1: the patches of eco/ on the RTL of release 1.0, laid into the routed
# lane of release 1.0 by the ECO stages
[files]
synth = "build/eco/tcr_lane/synth.v"
def = "build/eco/tcr_lane/final.def"
gds = "build/eco/tcr_lane/final.gds"

# The ECO keeps the outline, the pins, every start cell in its place and the clock
# tree, but for its three new flops, which hang on a free clk_adc leaf of that tree.
[frozen]
start = "build/tcr_lane/final.def"
keep = ["pins", "pin_order", "outline", "placement", "clock_tree"]
except = ["u_control/u_adc_core_reset/stage*", "u_control/adc_open_late*"]
reason = "the ECO adds the two flops of the core reset's clk_adc synchronizer and the late copy of the ADC gate's enable to the tree's leaf of the ADC-enable synchronizer"

# the ECO's own targets, as the ECO page states them
[[goal]]
figure = "cells_added"
max = 27

[[goal]]
figure = "cells_removed"
max = 0

[[goal]]
figure = "cells_resized"
max = 0

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "nets_rerouted"
max = 58

[[mode]]
name = "func"
sdc = ["constraints/tcr_lane_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/tcr_lane_shift.sdc"]

[[corner]]
name = "SS"
role = "slow"

[[corner]]
name = "TT"
role = "typical"

[[corner]]
name = "FF"
role = "fast"

# In shift mode clk_test comes in on both clock pins, and the shift constraints give
# the clk_adc pin a clock of its own so that paths between the two pins carry the
# top's residual difference. It is the same test clock, with clk_test's period and
# uncertainty.
[[timing.clock]]
name = ["clk_test_adc"]
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.010, 0.300]

[[timing.port]]
name = ["adc_data*", "adc_frame"]
modes = ["func"]
input_ns = [0.11, 1.05]
against = "pin"

[[timing.port]]
name = ["ctl_*", "lane_enable*"]
modes = ["func"]
input_ns = [0.02, 0.5]

[[timing.port]]
name = ["smp_*", "ted_*", "lane_blocks*", "lane_status*"]
modes = ["func"]
output_ns = [0.0, 0.5]

[[timing.port]]
name = ["scan_in*", "scan_out*"]
modes = ["func"]
input_ns = [0.0, 0.1]
output_ns = [0.0, 0.1]

[[timing.port]]
name = ["*"]
modes = ["shift"]
input_ns = [0.0, 2.0]
output_ns = [0.0, 2.0]

[[timing.port]]
name = ["*"]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 2

# The SRAM is the top's, but the top's bench, which tests the lane, needs its model.
[[macro]]
name = "fakeregfile_128x64"
model = ["build/eco/source/rtl/sim/fakeregfile_128x64.sv"]

# The chains of ADC registers end on scan outputs that the functional constraints time
# on clk_core, so the crossing search sees a path that only shift mode uses.
[[crossing]]
scheme = "other"
from = ["*"]
to = ["scan_out*"]
reason = "in functional mode a scan output carries the last register of its chain, and nothing reads it"

[[crossing]]
scheme = "reset"
from = ["rst_core_n", "rst_adc_n"]
modes = ["func"]
reason = "asynchronous reset pins, each synchronized in every domain that it resets"

[[crossing]]
scheme = "synchroniser"
from = ["u_capture/u_fifo/write_gray_q*"]
reason = "Gray-coded FIFO write pointer into clk_core"

[[crossing]]
scheme = "synchroniser"
from = ["u_control/enable_q*"]
reason = "ADC gate enable into clk_adc"

[[crossing]]
scheme = "synchroniser"
from = ["u_control/u_adc_reset/stage2_q*", "u_control/u_adc_enable/stage2_q*"]
reason = "ADC-side reset state and gate acknowledge back into clk_core"

[[crossing]]
scheme = "qualified"
from = ["u_capture/u_fifo/words_q*"]
reason = "FIFO words, read only at slots that the synchronized write pointer has passed"

[[allow]]
what = "latch"
names = ["scan_lockup_*"]
reason = "lockup latches that the chain stitcher puts where a chain passes from one gate branch to another"

[[allow]]
what = "unread_input"
names = ["ctl_phase[0]", "ctl_phase[1]", "ctl_phase[2]", "ctl_phase[3]", "ctl_phase[4]", "ctl_phase[5]",
         "ctl_phase[6]", "ctl_phase[7]", "ctl_phase[8]", "ctl_phase[9]", "ctl_phase[10]", "ctl_phase[11]", "test_mode"]
reason = "the interpolator takes the phase from bit 12 up (phi >> 12), and test_mode selects clocks only at the top"

[[allow]]
what = "constant_output"
names = ["lane_blocks[0]", "smp_count[1]", "smp_count[2]"]
reason = "blocks become available two to a word, so the count is even, and at P = 10 a block has 4 or 5 on-time samples"

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the flow swaps in scan flops after the floorplan and stitches the chains after global placement"
