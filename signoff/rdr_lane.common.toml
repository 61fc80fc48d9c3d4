# The lane's sign-off settings that every build and grade of it shares:
# shift-mode ports, memories, scan and coverage. Each configuration that
# includes this file names its own design description, files, constraint sets
# and functional port budgets.

# Shift mode gives each port 40% of its 10 ns period, which leaves 2 ns for
# the test-mode paths from rst_n to the ready and valid outputs.
[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5

[[macro]]
name = "fakeram_256x128"
model = ["rtl/macros/fakeram_256x128.sv"]

[[macro]]
name = "fakeram_256x64"
model = ["rtl/macros/fakeram_256x64.sv"]

[[macro]]
name = "fakeram7_64x28"
model = ["rtl/macros/fakeram7_64x28.sv"]

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the scan chains are stitched after placement; functional mode holds scan_en and test_mode low"

# COVERAGE
# No input reaches the estimator's default state arm.
[[coverage.exclude]]
module = "rdr_shift_est"
text = ["default: begin"]
reason = "the estimator's state register holds only its thirteen named codes from reset on, so no input reaches the default arm"
