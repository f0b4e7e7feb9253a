include = "signoff/agung_tcr.limits.toml"
design = "design.json"

[files]
synth = "build/agung_tcr/synth.v"
def = "build/agung_tcr/final.def"
gds = "build/agung_tcr/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/agung_tcr_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/agung_tcr_shift.sdc"]

[[corner]]
name = "SS"
role = "slow"

[[corner]]
name = "TT"
role = "typical"

[[corner]]
name = "FF"
role = "fast"

[[macro]]
name = "fakeregfile_128x64"
model = ["rtl/sim/fakeregfile_128x64.sv"]

[[macro]]
name = "tcr_lane"
lef = "build/tcr_lane/views/tcr_lane.lef"
gds = "build/tcr_lane/final.gds"
lib = { slow = "build/tcr_lane/views/tcr_lane_SS.lib", typical = "build/tcr_lane/views/tcr_lane_TT.lib", fast = "build/tcr_lane/views/tcr_lane_FF.lib" }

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
load_ff = 4

# The lanes' chains of ADC registers end on scan outputs that the functional constraints
# time on clk_core, so the crossing search sees a path that only shift mode uses.
[[crossing]]
scheme = "other"
from = ["*"]
to = ["scan_out*"]
reason = "in functional mode a scan output carries the last register of its chain, and nothing reads it"

# The lanes are hardened, so at this level their reset pins and chain inputs are
# pins of a block, whose own sign-off run checks the synchronizers behind them.
[[crossing]]
scheme = "other"
from = ["rst_core_n", "rst_adc0_n", "rst_adc1_n", "rst_adc2_n", "rst_adc3_n"]
to = ["u_lane*.rst_*"]
modes = ["func"]
reason = "each lane synchronizes its own resets in every domain that they reset, which the lane's own run checks"

[[crossing]]
scheme = "reset"
from = ["rst_core_n"]
modes = ["func"]
reason = "asynchronous reset pin, synchronized in the top's core domain"

[[crossing]]
scheme = "other"
from = ["scan_in"]
to = ["u_lane*.scan_in"]
modes = ["func"]
reason = "a lane chain's input reaches only scan flops' SI pins, which scan_en = 0 keeps from being captured in functional mode"

[[crossing]]
scheme = "static"
from = ["u_lane*.smp_count", "u_lane*.lane_blocks"]
modes = ["func"]
reason = "the bits of these lane outputs that the lane's view gives no clock are constants (lane_blocks[0] is 0, and smp_count[2:1] reads 10 at P = 10, since a block has 4 or 5 on-time samples)"

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the flow swaps in scan flops after the floorplan and stitches the chains after global placement"

[[coverage.exclude]]
module = "tcr_power_sequencer"
text = ["default: state_d = RUNNING;"]
reason = "state_q is reset to RUNNING and loaded only from state_d, which always names one of the declared states, so no input reaches the default arm"
