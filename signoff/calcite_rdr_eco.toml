# The top as handed over: the top as its flow builds it, after its hold ECO
# (eco/top_hold.tcl), with the routed lane.
include = ["signoff/calcite_rdr.limits.toml", "signoff/calcite_rdr.common.toml"]
design = "designs/calcite_rdr.json"

[vars]
func_sdc = "constraints/calcite_rdr.func.sdc"
lane = "build/rdr_lane"

[files]
synth = "build/calcite_rdr/1_synth.v"
def = "build/calcite_rdr_eco/6_final.def"
gds = "build/calcite_rdr_eco/6_final.gds"

# HARDENED LANE
# The routed lane's views and its own sign-off run
[[macro]]
name = "rdr_lane"
lef = "$lane/views/rdr_lane.lef"
gds = "$lane/6_final.gds"
lib = { slow = "$lane/views/rdr_lane_ss.lib", typical = "$lane/views/rdr_lane_tt.lib", fast = "$lane/views/rdr_lane_ff.lib" }
report = "build/signoff/rdr_lane/report.json"

# The ECO adds delay cells and nothing else: every cell of the released top
# keeps its place and its connections but for the nets that the new cells
# split, and the ports, pins, outline and clock tree are the release's.
[frozen]
start = "build/calcite_rdr/6_final.def"
keep = ["ports", "pins", "pin_order", "outline", "clock_tree", "placement", "logic"]
reason = "hold ECO on the released top: delay cells at the cause of its thinnest hold paths in flat timing"

# THE ECO'S TARGETS
# Hold at FF at least 5 ps, and setup at SS no more than 5 ps below the top
# as its flow builds it on the release's lanes (+129.7 ps in the sign-off's
# slack check of the top as built, work build of release 1.4), as this
# sign-off times the top against the lane's views. The same targets in flat
# timing, through every lane copy and port, are judged by make eco-check.
[[goal]]
figure = "hold_slack_ns"
min = 0.005

[[goal]]
figure = "setup_slack_ns"
min = 0.124
