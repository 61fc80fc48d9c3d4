# The top's sign-off settings that every build of it shares: modes, ports,
# memories, scan, crossings, power sources, coverage and structure. Each
# configuration that includes this file names its own design description,
# files, lane and functional constraint set (func_sdc).
related_clocks = [["clk", "axi_clk"]]

[[mode]]
name = "func"
sdc = ["$func_sdc"]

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
# The chip's upper grid is taken as straps of each rail every 50 um, running
# east to west across the die, VDD at y = 25 + 50k and VSS at y = 50k. Each
# such strap feeds the block's M9 straps of its rail every 25 um where the two
# cross, VDD at x = 25k and VSS at x = 12.5 + 25k.
[power]
mode = "func"

[power.sources]
VDD = [
  ["M9", 25.0, 25.0], ["M9", 50.0, 25.0], ["M9", 75.0, 25.0], ["M9", 100.0, 25.0], ["M9", 125.0, 25.0], ["M9", 150.0, 25.0], ["M9", 175.0, 25.0], ["M9", 200.0, 25.0], ["M9", 225.0, 25.0], ["M9", 250.0, 25.0], ["M9", 275.0, 25.0], ["M9", 300.0, 25.0],
  ["M9", 25.0, 75.0], ["M9", 50.0, 75.0], ["M9", 75.0, 75.0], ["M9", 100.0, 75.0], ["M9", 125.0, 75.0], ["M9", 150.0, 75.0], ["M9", 175.0, 75.0], ["M9", 200.0, 75.0], ["M9", 225.0, 75.0], ["M9", 250.0, 75.0], ["M9", 275.0, 75.0], ["M9", 300.0, 75.0],
  ["M9", 25.0, 125.0], ["M9", 50.0, 125.0], ["M9", 75.0, 125.0], ["M9", 100.0, 125.0], ["M9", 125.0, 125.0], ["M9", 150.0, 125.0], ["M9", 175.0, 125.0], ["M9", 200.0, 125.0], ["M9", 225.0, 125.0], ["M9", 250.0, 125.0], ["M9", 275.0, 125.0], ["M9", 300.0, 125.0],
  ["M9", 25.0, 175.0], ["M9", 50.0, 175.0], ["M9", 75.0, 175.0], ["M9", 100.0, 175.0], ["M9", 125.0, 175.0], ["M9", 150.0, 175.0], ["M9", 175.0, 175.0], ["M9", 200.0, 175.0], ["M9", 225.0, 175.0], ["M9", 250.0, 175.0], ["M9", 275.0, 175.0], ["M9", 300.0, 175.0],
  ["M9", 25.0, 225.0], ["M9", 50.0, 225.0], ["M9", 75.0, 225.0], ["M9", 100.0, 225.0], ["M9", 125.0, 225.0], ["M9", 150.0, 225.0], ["M9", 175.0, 225.0], ["M9", 200.0, 225.0], ["M9", 225.0, 225.0], ["M9", 250.0, 225.0], ["M9", 275.0, 225.0], ["M9", 300.0, 225.0],
  ["M9", 25.0, 275.0], ["M9", 50.0, 275.0], ["M9", 75.0, 275.0], ["M9", 100.0, 275.0], ["M9", 125.0, 275.0], ["M9", 150.0, 275.0], ["M9", 175.0, 275.0], ["M9", 200.0, 275.0], ["M9", 225.0, 275.0], ["M9", 250.0, 275.0], ["M9", 275.0, 275.0], ["M9", 300.0, 275.0],
  ["M9", 25.0, 325.0], ["M9", 50.0, 325.0], ["M9", 75.0, 325.0], ["M9", 100.0, 325.0], ["M9", 125.0, 325.0], ["M9", 150.0, 325.0], ["M9", 175.0, 325.0], ["M9", 200.0, 325.0], ["M9", 225.0, 325.0], ["M9", 250.0, 325.0], ["M9", 275.0, 325.0], ["M9", 300.0, 325.0],
  ["M9", 25.0, 375.0], ["M9", 50.0, 375.0], ["M9", 75.0, 375.0], ["M9", 100.0, 375.0], ["M9", 125.0, 375.0], ["M9", 150.0, 375.0], ["M9", 175.0, 375.0], ["M9", 200.0, 375.0], ["M9", 225.0, 375.0], ["M9", 250.0, 375.0], ["M9", 275.0, 375.0], ["M9", 300.0, 375.0],
]
VSS = [
  ["M9", 12.5, 50.0], ["M9", 37.5, 50.0], ["M9", 62.5, 50.0], ["M9", 87.5, 50.0], ["M9", 112.5, 50.0], ["M9", 137.5, 50.0], ["M9", 162.5, 50.0], ["M9", 187.5, 50.0], ["M9", 212.5, 50.0], ["M9", 237.5, 50.0], ["M9", 262.5, 50.0], ["M9", 287.5, 50.0], ["M9", 312.5, 50.0],
  ["M9", 12.5, 100.0], ["M9", 37.5, 100.0], ["M9", 62.5, 100.0], ["M9", 87.5, 100.0], ["M9", 112.5, 100.0], ["M9", 137.5, 100.0], ["M9", 162.5, 100.0], ["M9", 187.5, 100.0], ["M9", 212.5, 100.0], ["M9", 237.5, 100.0], ["M9", 262.5, 100.0], ["M9", 287.5, 100.0], ["M9", 312.5, 100.0],
  ["M9", 12.5, 150.0], ["M9", 37.5, 150.0], ["M9", 62.5, 150.0], ["M9", 87.5, 150.0], ["M9", 112.5, 150.0], ["M9", 137.5, 150.0], ["M9", 162.5, 150.0], ["M9", 187.5, 150.0], ["M9", 212.5, 150.0], ["M9", 237.5, 150.0], ["M9", 262.5, 150.0], ["M9", 287.5, 150.0], ["M9", 312.5, 150.0],
  ["M9", 12.5, 200.0], ["M9", 37.5, 200.0], ["M9", 62.5, 200.0], ["M9", 87.5, 200.0], ["M9", 112.5, 200.0], ["M9", 137.5, 200.0], ["M9", 162.5, 200.0], ["M9", 187.5, 200.0], ["M9", 212.5, 200.0], ["M9", 237.5, 200.0], ["M9", 262.5, 200.0], ["M9", 287.5, 200.0], ["M9", 312.5, 200.0],
  ["M9", 12.5, 250.0], ["M9", 37.5, 250.0], ["M9", 62.5, 250.0], ["M9", 87.5, 250.0], ["M9", 112.5, 250.0], ["M9", 137.5, 250.0], ["M9", 162.5, 250.0], ["M9", 187.5, 250.0], ["M9", 212.5, 250.0], ["M9", 237.5, 250.0], ["M9", 262.5, 250.0], ["M9", 287.5, 250.0], ["M9", 312.5, 250.0],
  ["M9", 12.5, 300.0], ["M9", 37.5, 300.0], ["M9", 62.5, 300.0], ["M9", 87.5, 300.0], ["M9", 112.5, 300.0], ["M9", 137.5, 300.0], ["M9", 162.5, 300.0], ["M9", 187.5, 300.0], ["M9", 212.5, 300.0], ["M9", 237.5, 300.0], ["M9", 262.5, 300.0], ["M9", 287.5, 300.0], ["M9", 312.5, 300.0],
  ["M9", 12.5, 350.0], ["M9", 37.5, 350.0], ["M9", 62.5, 350.0], ["M9", 87.5, 350.0], ["M9", 112.5, 350.0], ["M9", 137.5, 350.0], ["M9", 162.5, 350.0], ["M9", 187.5, 350.0], ["M9", 212.5, 350.0], ["M9", 237.5, 350.0], ["M9", 262.5, 350.0], ["M9", 287.5, 350.0], ["M9", 312.5, 350.0],
]

# COVERAGE
# No input reaches the estimator's default state arm.
[[coverage.exclude]]
module = "rdr_shift_est"
text = ["default: begin"]
reason = "the estimator's state register holds only its thirteen named codes from reset on, so no input reaches the default arm"

# STRUCTURE
# Registers are words, so the byte offset is not decoded.
[[allow]]
what = "unread_input"
names = ["s_axil_awaddr[0]", "s_axil_awaddr[1]", "s_axil_araddr[0]", "s_axil_araddr[1]"]
reason = "AXI4-Lite accesses are whole words, so address bits 1 and 0 are not decoded"

# No register holds write data in bits 31 to 22 or 15 to 10, so neither those
# bits nor the strobe of byte 3 are read.
[[allow]]
what = "unread_input"
names = ["s_axil_wstrb[3]", "s_axil_wdata[10]", "s_axil_wdata[11]", "s_axil_wdata[12]", "s_axil_wdata[13]", "s_axil_wdata[14]", "s_axil_wdata[15]", "s_axil_wdata[22]", "s_axil_wdata[23]", "s_axil_wdata[24]", "s_axil_wdata[25]", "s_axil_wdata[26]", "s_axil_wdata[27]", "s_axil_wdata[28]", "s_axil_wdata[29]", "s_axil_wdata[30]", "s_axil_wdata[31]"]
reason = "the register map has no field in write data bits 31 to 22 or 15 to 10, so they and the byte 3 strobe are read by nothing"
