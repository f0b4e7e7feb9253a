include = "signoff/agung_tcr_low_power.limits.toml"
design = "build/lp13/source/design.json"

# The low-power release: release 1.1's RTL with the release's own patches, implemented
# again at 1.0 GHz inside release 1.1's outline, with its pins and SRAMs where they were

[files]
synth = "build/lp13/agung_tcr/synth.v"
def = "build/lp13/agung_tcr/final.def"
gds = "build/lp13/agung_tcr/final.gds"

# A drop-in for release 1.1: everything inside the outline is laid out again, and the
# floorplan check holds the SRAMs to their places.
[frozen]
start = "build/eco/agung_tcr/final.def"
keep = ["pins", "pin_order", "outline"]
reason = "the low-power release replaces release 1.1 in the same chip, so its outline and every pin stay where they were"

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
model = ["build/lp13/source/rtl/sim/fakeregfile_128x64.sv"]

[[macro]]
name = "tcr_lane"
lef = "build/lp13/tcr_lane/views/tcr_lane.lef"
gds = "build/lp13/tcr_lane/final.gds"
lib = { slow = "build/lp13/tcr_lane/views/tcr_lane_SS.lib", typical = "build/lp13/tcr_lane/views/tcr_lane_TT.lib", fast = "build/lp13/tcr_lane/views/tcr_lane_FF.lib" }
report = "build/signoff/tcr_lane_low_power/report.json"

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

[[allow]]
what = "latch"
names = ["scan_lockup_*"]
reason = "lockup latches that the chain stitcher puts where a chain passes from one gate branch to another, of which the release's new gates make 18 at the top"

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the flow swaps in scan flops after the floorplan and stitches the chains after global placement"

[[coverage.exclude]]
module = "tcr_power_sequencer"
text = ["default: state_d = RUNNING;"]
reason = "state_q is reset to RUNNING and loaded only from state_d, which always names one of the declared states, so no input reaches the default arm"

# Feed points
#
# The specification (Power grid and IR drop) feeds each rail at source points
# on the M9 straps under its bumps. No document gives the chip's bump map, so
# we take each rail's bumps on a 43.2 um square lattice, the VDD one half a
# pitch off the VSS one in both directions (opposite bumps 30.5 um apart), with
# a 16 um pad. A pad feeds every M9 strap of its rail that runs under it, at
# points 3.5 um apart within the pad. The points sit on the M9 straps that the
# top's grid settings place, 2.0 um wide every 6.0 um from x = 2.535 um (VSS)
# and 5.535 um (VDD), and move with them.
[power]
sources.VSS = [
  # bumps at x = 21.735 + 43.2 k um, y = 16.2 um
  ["M9", 20.535, 9.2], ["M9", 20.535, 12.7], ["M9", 20.535, 16.2], ["M9", 20.535, 19.7], ["M9", 20.535, 23.2],
  ["M9", 26.535, 12.7], ["M9", 26.535, 16.2], ["M9", 26.535, 19.7],
  ["M9", 62.535, 9.2], ["M9", 62.535, 12.7], ["M9", 62.535, 16.2], ["M9", 62.535, 19.7], ["M9", 62.535, 23.2],
  ["M9", 68.535, 12.7], ["M9", 68.535, 16.2], ["M9", 68.535, 19.7],
  ["M9", 104.535, 12.7], ["M9", 104.535, 16.2], ["M9", 104.535, 19.7],
  ["M9", 110.535, 9.2], ["M9", 110.535, 12.7], ["M9", 110.535, 16.2], ["M9", 110.535, 19.7], ["M9", 110.535, 23.2],
  ["M9", 146.535, 12.7], ["M9", 146.535, 16.2], ["M9", 146.535, 19.7],
  ["M9", 152.535, 9.2], ["M9", 152.535, 12.7], ["M9", 152.535, 16.2], ["M9", 152.535, 19.7], ["M9", 152.535, 23.2],
  ["M9", 188.535, 12.7], ["M9", 188.535, 16.2], ["M9", 188.535, 19.7],
  ["M9", 194.535, 9.2], ["M9", 194.535, 12.7], ["M9", 194.535, 16.2], ["M9", 194.535, 19.7], ["M9", 194.535, 23.2],
  ["M9", 200.535, 12.7], ["M9", 200.535, 16.2], ["M9", 200.535, 19.7],
  ["M9", 236.535, 9.2], ["M9", 236.535, 12.7], ["M9", 236.535, 16.2], ["M9", 236.535, 19.7], ["M9", 236.535, 23.2],
  ["M9", 242.535, 12.7], ["M9", 242.535, 16.2], ["M9", 242.535, 19.7],
  # bumps at x = 21.735 + 43.2 k um, y = 59.4 um
  ["M9", 20.535, 52.4], ["M9", 20.535, 55.9], ["M9", 20.535, 59.4], ["M9", 20.535, 62.9], ["M9", 20.535, 66.4],
  ["M9", 26.535, 55.9], ["M9", 26.535, 59.4], ["M9", 26.535, 62.9],
  ["M9", 62.535, 52.4], ["M9", 62.535, 55.9], ["M9", 62.535, 59.4], ["M9", 62.535, 62.9], ["M9", 62.535, 66.4],
  ["M9", 68.535, 55.9], ["M9", 68.535, 59.4], ["M9", 68.535, 62.9],
  ["M9", 104.535, 55.9], ["M9", 104.535, 59.4], ["M9", 104.535, 62.9],
  ["M9", 110.535, 52.4], ["M9", 110.535, 55.9], ["M9", 110.535, 59.4], ["M9", 110.535, 62.9], ["M9", 110.535, 66.4],
  ["M9", 146.535, 55.9], ["M9", 146.535, 59.4], ["M9", 146.535, 62.9],
  ["M9", 152.535, 52.4], ["M9", 152.535, 55.9], ["M9", 152.535, 59.4], ["M9", 152.535, 62.9], ["M9", 152.535, 66.4],
  ["M9", 188.535, 55.9], ["M9", 188.535, 59.4], ["M9", 188.535, 62.9],
  ["M9", 194.535, 52.4], ["M9", 194.535, 55.9], ["M9", 194.535, 59.4], ["M9", 194.535, 62.9], ["M9", 194.535, 66.4],
  ["M9", 200.535, 55.9], ["M9", 200.535, 59.4], ["M9", 200.535, 62.9],
  ["M9", 236.535, 52.4], ["M9", 236.535, 55.9], ["M9", 236.535, 59.4], ["M9", 236.535, 62.9], ["M9", 236.535, 66.4],
  ["M9", 242.535, 55.9], ["M9", 242.535, 59.4], ["M9", 242.535, 62.9],
  # bumps at x = 21.735 + 43.2 k um, y = 102.6 um
  ["M9", 20.535, 95.6], ["M9", 20.535, 99.1], ["M9", 20.535, 102.6], ["M9", 20.535, 106.1], ["M9", 20.535, 109.6],
  ["M9", 26.535, 99.1], ["M9", 26.535, 102.6], ["M9", 26.535, 106.1],
  ["M9", 62.535, 95.6], ["M9", 62.535, 99.1], ["M9", 62.535, 102.6], ["M9", 62.535, 106.1], ["M9", 62.535, 109.6],
  ["M9", 68.535, 99.1], ["M9", 68.535, 102.6], ["M9", 68.535, 106.1],
  ["M9", 104.535, 99.1], ["M9", 104.535, 102.6], ["M9", 104.535, 106.1],
  ["M9", 110.535, 95.6], ["M9", 110.535, 99.1], ["M9", 110.535, 102.6], ["M9", 110.535, 106.1], ["M9", 110.535, 109.6],
  ["M9", 146.535, 99.1], ["M9", 146.535, 102.6], ["M9", 146.535, 106.1],
  ["M9", 152.535, 95.6], ["M9", 152.535, 99.1], ["M9", 152.535, 102.6], ["M9", 152.535, 106.1], ["M9", 152.535, 109.6],
  ["M9", 188.535, 99.1], ["M9", 188.535, 102.6], ["M9", 188.535, 106.1],
  ["M9", 194.535, 95.6], ["M9", 194.535, 99.1], ["M9", 194.535, 102.6], ["M9", 194.535, 106.1], ["M9", 194.535, 109.6],
  ["M9", 200.535, 99.1], ["M9", 200.535, 102.6], ["M9", 200.535, 106.1],
  ["M9", 236.535, 95.6], ["M9", 236.535, 99.1], ["M9", 236.535, 102.6], ["M9", 236.535, 106.1], ["M9", 236.535, 109.6],
  ["M9", 242.535, 99.1], ["M9", 242.535, 102.6], ["M9", 242.535, 106.1],
]
sources.VDD = [
  # bumps at x = 43.335 + 43.2 k um, y = 37.8 um
  ["M9", 41.535, 30.8], ["M9", 41.535, 34.3], ["M9", 41.535, 37.8], ["M9", 41.535, 41.3], ["M9", 41.535, 44.8],
  ["M9", 47.535, 34.3], ["M9", 47.535, 37.8], ["M9", 47.535, 41.3],
  ["M9", 83.535, 34.3], ["M9", 83.535, 37.8], ["M9", 83.535, 41.3],
  ["M9", 89.535, 34.3], ["M9", 89.535, 37.8], ["M9", 89.535, 41.3],
  ["M9", 125.535, 34.3], ["M9", 125.535, 37.8], ["M9", 125.535, 41.3],
  ["M9", 131.535, 30.8], ["M9", 131.535, 34.3], ["M9", 131.535, 37.8], ["M9", 131.535, 41.3], ["M9", 131.535, 44.8],
  ["M9", 167.535, 34.3], ["M9", 167.535, 37.8], ["M9", 167.535, 41.3],
  ["M9", 173.535, 30.8], ["M9", 173.535, 34.3], ["M9", 173.535, 37.8], ["M9", 173.535, 41.3], ["M9", 173.535, 44.8],
  ["M9", 179.535, 34.3], ["M9", 179.535, 37.8], ["M9", 179.535, 41.3],
  ["M9", 209.535, 34.3], ["M9", 209.535, 37.8], ["M9", 209.535, 41.3],
  ["M9", 215.535, 30.8], ["M9", 215.535, 34.3], ["M9", 215.535, 37.8], ["M9", 215.535, 41.3], ["M9", 215.535, 44.8],
  ["M9", 221.535, 34.3], ["M9", 221.535, 37.8], ["M9", 221.535, 41.3],
  ["M9", 257.535, 30.8], ["M9", 257.535, 34.3], ["M9", 257.535, 37.8], ["M9", 257.535, 41.3], ["M9", 257.535, 44.8],
  ["M9", 263.535, 34.3], ["M9", 263.535, 37.8], ["M9", 263.535, 41.3],
  # bumps at x = 43.335 + 43.2 k um, y = 81 um
  ["M9", 41.535, 74.0], ["M9", 41.535, 77.5], ["M9", 41.535, 81.0], ["M9", 41.535, 84.5], ["M9", 41.535, 88.0],
  ["M9", 47.535, 77.5], ["M9", 47.535, 81.0], ["M9", 47.535, 84.5],
  ["M9", 83.535, 77.5], ["M9", 83.535, 81.0], ["M9", 83.535, 84.5],
  ["M9", 89.535, 77.5], ["M9", 89.535, 81.0], ["M9", 89.535, 84.5],
  ["M9", 125.535, 77.5], ["M9", 125.535, 81.0], ["M9", 125.535, 84.5],
  ["M9", 131.535, 74.0], ["M9", 131.535, 77.5], ["M9", 131.535, 81.0], ["M9", 131.535, 84.5], ["M9", 131.535, 88.0],
  ["M9", 167.535, 77.5], ["M9", 167.535, 81.0], ["M9", 167.535, 84.5],
  ["M9", 173.535, 74.0], ["M9", 173.535, 77.5], ["M9", 173.535, 81.0], ["M9", 173.535, 84.5], ["M9", 173.535, 88.0],
  ["M9", 179.535, 77.5], ["M9", 179.535, 81.0], ["M9", 179.535, 84.5],
  ["M9", 209.535, 77.5], ["M9", 209.535, 81.0], ["M9", 209.535, 84.5],
  ["M9", 215.535, 74.0], ["M9", 215.535, 77.5], ["M9", 215.535, 81.0], ["M9", 215.535, 84.5], ["M9", 215.535, 88.0],
  ["M9", 221.535, 77.5], ["M9", 221.535, 81.0], ["M9", 221.535, 84.5],
  ["M9", 257.535, 74.0], ["M9", 257.535, 77.5], ["M9", 257.535, 81.0], ["M9", 257.535, 84.5], ["M9", 257.535, 88.0],
  ["M9", 263.535, 77.5], ["M9", 263.535, 81.0], ["M9", 263.535, 84.5],
  # bumps at x = 43.335 + 43.2 k um, y = 124.2 um
  ["M9", 41.535, 117.2], ["M9", 41.535, 120.7], ["M9", 41.535, 124.2], ["M9", 41.535, 127.7], ["M9", 41.535, 131.2],
  ["M9", 47.535, 120.7], ["M9", 47.535, 124.2], ["M9", 47.535, 127.7],
  ["M9", 83.535, 120.7], ["M9", 83.535, 124.2], ["M9", 83.535, 127.7],
  ["M9", 89.535, 120.7], ["M9", 89.535, 124.2], ["M9", 89.535, 127.7],
  ["M9", 125.535, 120.7], ["M9", 125.535, 124.2], ["M9", 125.535, 127.7],
  ["M9", 131.535, 117.2], ["M9", 131.535, 120.7], ["M9", 131.535, 124.2], ["M9", 131.535, 127.7], ["M9", 131.535, 131.2],
  ["M9", 167.535, 120.7], ["M9", 167.535, 124.2], ["M9", 167.535, 127.7],
  ["M9", 173.535, 117.2], ["M9", 173.535, 120.7], ["M9", 173.535, 124.2], ["M9", 173.535, 127.7], ["M9", 173.535, 131.2],
  ["M9", 179.535, 120.7], ["M9", 179.535, 124.2], ["M9", 179.535, 127.7],
  ["M9", 209.535, 120.7], ["M9", 209.535, 124.2], ["M9", 209.535, 127.7],
  ["M9", 215.535, 117.2], ["M9", 215.535, 120.7], ["M9", 215.535, 124.2], ["M9", 215.535, 127.7], ["M9", 215.535, 131.2],
  ["M9", 221.535, 120.7], ["M9", 221.535, 124.2], ["M9", 221.535, 127.7],
  ["M9", 257.535, 117.2], ["M9", 257.535, 120.7], ["M9", 257.535, 124.2], ["M9", 257.535, 127.7], ["M9", 257.535, 131.2],
  ["M9", 263.535, 120.7], ["M9", 263.535, 124.2], ["M9", 263.535, 127.7],
]
