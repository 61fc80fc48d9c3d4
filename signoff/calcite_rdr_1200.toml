# The 1.2 GHz grade's top as its flow builds it, with four copies of that
# grade's lane
include = ["signoff/calcite_rdr_1200.limits.toml", "signoff/calcite_rdr.common.toml"]
design = "build/change/designs/calcite_rdr_1200.json"

[vars]
func_sdc = "constraints/calcite_rdr_1200.func.sdc"
lane = "build/rdr_lane_1200"

[files]
synth = "build/calcite_rdr_1200/1_synth.v"
def = "build/calcite_rdr_1200/6_final.def"
gds = "build/calcite_rdr_1200/6_final.gds"

# HARDENED LANE
[[macro]]
name = "rdr_lane"
lef = "$lane/views/rdr_lane.lef"
gds = "$lane/6_final.gds"
lib = { slow = "$lane/views/rdr_lane_ss.lib", typical = "$lane/views/rdr_lane_tt.lib", fast = "$lane/views/rdr_lane_ff.lib" }
report = "build/signoff/rdr_lane_1200/report.json"

# Setup at SS at least 5 ps. Hold at FF is judged on the top as handed
# over, after its hold ECO.
[[goal]]
figure = "setup_slack_ns"
min = 0.005
