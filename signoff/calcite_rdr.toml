include = "signoff/calcite_rdr.limits.toml"
design = "designs/calcite_rdr.json"
related_clocks = [["clk", "axi_clk"]]

[vars]
lane = "build/rdr_lane"

[files]
synth = "build/calcite_rdr/1_synth.v"
def = "build/calcite_rdr/6_final.def"
gds = "build/calcite_rdr/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/calcite_rdr.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/calcite_rdr.shift.sdc"]

# Ports are driven and loaded as the constraint set states.
[[timing.port]]
name = "*"
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4

# Scan ports are static in functional mode and keep a tenth of the period
# outside.
[[timing.port]]
name = "scan_*"
modes = ["func"]
input_ns = [0.0, 0.094]
output_ns = [0.0, 0.094]

# In shift mode every port has 4 ns of the 10 ns period outside.
[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]

# HARDENED LANE
[[macro]]
name = "rdr_lane"
lef = "$lane/views/rdr_lane.lef"
gds = "$lane/6_final.gds"
lib = { slow = "$lane/views/rdr_lane_ss.lib", typical = "$lane/views/rdr_lane_tt.lib", fast = "$lane/views/rdr_lane_ff.lib" }

# MEMORIES INSIDE THE LANE
[[macro]]
name = "fakeram_256x128"
model = ["rtl/macros/fakeram_256x128.sv"]

[[macro]]
name = "fakeram_256x64"
model = ["rtl/macros/fakeram_256x64.sv"]

[[macro]]
name = "fakeram7_64x28"
model = ["rtl/macros/fakeram7_64x28.sv"]

# SCAN
[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the top's scan flops and its two chains are added after synthesis; functional mode holds scan_en and test_mode low"

# RESETS
[[crossing]]
scheme = "reset"
from = ["rst_n", "axi_rst_n"]
modes = ["func"]
reason = "asynchronous resets, each released through the two-flop synchronizer of its own domain"

[[crossing]]
scheme = "other"
from = ["rst_n", "axi_rst_n"]
modes = ["shift"]
reason = "test mode bypasses the reset synchronizers and the tester drives both resets as clocked inputs"

# POWER
# The chip's upper grid feeds the M9 straps of each rail every 50 um in both
# directions.
[power]
mode = "func"

[power.sources]
VDD = [
  ["M9", 25.0, 25.0], ["M9", 75.0, 25.0], ["M9", 125.0, 25.0], ["M9", 175.0, 25.0], ["M9", 225.0, 25.0], ["M9", 275.0, 25.0],
  ["M9", 25.0, 75.0], ["M9", 75.0, 75.0], ["M9", 125.0, 75.0], ["M9", 175.0, 75.0], ["M9", 225.0, 75.0], ["M9", 275.0, 75.0],
  ["M9", 25.0, 125.0], ["M9", 75.0, 125.0], ["M9", 125.0, 125.0], ["M9", 175.0, 125.0], ["M9", 225.0, 125.0], ["M9", 275.0, 125.0],
  ["M9", 25.0, 175.0], ["M9", 75.0, 175.0], ["M9", 125.0, 175.0], ["M9", 175.0, 175.0], ["M9", 225.0, 175.0], ["M9", 275.0, 175.0],
  ["M9", 25.0, 225.0], ["M9", 75.0, 225.0], ["M9", 125.0, 225.0], ["M9", 175.0, 225.0], ["M9", 225.0, 225.0], ["M9", 275.0, 225.0],
  ["M9", 25.0, 275.0], ["M9", 75.0, 275.0], ["M9", 125.0, 275.0], ["M9", 175.0, 275.0], ["M9", 225.0, 275.0], ["M9", 275.0, 275.0],
  ["M9", 25.0, 325.0], ["M9", 75.0, 325.0], ["M9", 125.0, 325.0], ["M9", 175.0, 325.0], ["M9", 225.0, 325.0], ["M9", 275.0, 325.0],
  ["M9", 25.0, 375.0], ["M9", 75.0, 375.0], ["M9", 125.0, 375.0], ["M9", 175.0, 375.0], ["M9", 225.0, 375.0], ["M9", 275.0, 375.0],
]
VSS = [
  ["M9", 12.5, 25.0], ["M9", 62.5, 25.0], ["M9", 112.5, 25.0], ["M9", 162.5, 25.0], ["M9", 212.5, 25.0], ["M9", 262.5, 25.0], ["M9", 312.5, 25.0],
  ["M9", 12.5, 75.0], ["M9", 62.5, 75.0], ["M9", 112.5, 75.0], ["M9", 162.5, 75.0], ["M9", 212.5, 75.0], ["M9", 262.5, 75.0], ["M9", 312.5, 75.0],
  ["M9", 12.5, 125.0], ["M9", 62.5, 125.0], ["M9", 112.5, 125.0], ["M9", 162.5, 125.0], ["M9", 212.5, 125.0], ["M9", 262.5, 125.0], ["M9", 312.5, 125.0],
  ["M9", 12.5, 175.0], ["M9", 62.5, 175.0], ["M9", 112.5, 175.0], ["M9", 162.5, 175.0], ["M9", 212.5, 175.0], ["M9", 262.5, 175.0], ["M9", 312.5, 175.0],
  ["M9", 12.5, 225.0], ["M9", 62.5, 225.0], ["M9", 112.5, 225.0], ["M9", 162.5, 225.0], ["M9", 212.5, 225.0], ["M9", 262.5, 225.0], ["M9", 312.5, 225.0],
  ["M9", 12.5, 275.0], ["M9", 62.5, 275.0], ["M9", 112.5, 275.0], ["M9", 162.5, 275.0], ["M9", 212.5, 275.0], ["M9", 262.5, 275.0], ["M9", 312.5, 275.0],
  ["M9", 12.5, 325.0], ["M9", 62.5, 325.0], ["M9", 112.5, 325.0], ["M9", 162.5, 325.0], ["M9", 212.5, 325.0], ["M9", 262.5, 325.0], ["M9", 312.5, 325.0],
  ["M9", 12.5, 375.0], ["M9", 62.5, 375.0], ["M9", 112.5, 375.0], ["M9", 162.5, 375.0], ["M9", 212.5, 375.0], ["M9", 262.5, 375.0], ["M9", 312.5, 375.0],
]

# COVERAGE
# No input reaches the estimator's default state arm.
[[coverage.exclude]]
module = "rdr_shift_est"
text = ["default: begin"]
reason = "the estimator's state register holds only its thirteen named codes from reset on, so no input reaches the default arm"
