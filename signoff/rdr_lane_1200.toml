# The lane's 1.2 GHz grade, built from the patched sources with the detection
# change in its base layers
include = ["signoff/rdr_lane_1200.limits.toml", "signoff/rdr_lane.common.toml"]
design = "build/change/designs/rdr_lane_1200.json"

[files]
synth = "build/rdr_lane_1200/1_synth.v"
def = "build/rdr_lane_1200/6_final.def"
gds = "build/rdr_lane_1200/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/rdr_lane_1200.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/rdr_lane.shift.sdc"]

# PORT BUDGETS
# The constraint set's budgets after its rebudget from flat timing. The
# first entry holds the least that any group needs, and each group's own
# entry tightens it to the constraint set's figures.
[[timing.port]]
name = "*"
modes = ["func"]
input_ns = [0.095, 0.250]
output_ns = [0.035, 0.265]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5

[[timing.port]]
name = "pix_*"
modes = ["func"]
input_ns = [0.020, 0.490]
output_ns = [0.035, 0.515]

[[timing.port]]
name = "est_*"
modes = ["func"]
output_ns = [-0.020, 0.520]

[[timing.port]]
name = "cand_*"
modes = ["func"]
input_ns = [0.015, 0.250]
output_ns = [-0.020, 0.265]

[[timing.port]]
name = "rst_n"
modes = ["func"]
input_ns = [0.095, 0.470]

[[timing.port]]
name = "scan_*"
modes = ["func"]
input_ns = [0.005, 0.525]
output_ns = [0.020, 0.490]

[[timing.port]]
name = "test_mode"
modes = ["func"]
input_ns = [0.005, 0.525]

# Setup at SS at least 5 ps. The 5 ps of hold at FF are a target of flat
# timing.
[[goal]]
figure = "setup_slack_ns"
min = 0.005
