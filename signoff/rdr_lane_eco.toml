# The lane as handed over with release 1.2: the released layout, whole, timed
# against the constraint set of eco/, whose source latency is what the
# released top delivers to the lane's clock pins.
include = ["signoff/rdr_lane.limits.toml", "signoff/rdr_lane.common.toml"]

[files]
synth = "build/rdr_lane/1_synth.v"
def = "build/rdr_lane_eco/6_final.def"
gds = "build/rdr_lane_eco/6_final.gds"

[[mode]]
name = "func"
sdc = ["eco/rdr_lane.func.sdc"]

[[mode]]
name = "shift"
sdc = ["eco/rdr_lane.shift.sdc"]

# Only the constraint set changes: the layout is the released lane's, file
# for file (make eco-check compares the DEF, GDS, netlist and parasitics with
# the release's byte for byte). The frozen check refuses a start that is the
# final layout itself, so it holds the released netlist here: ports, every
# cell and connection, the clock tree and the logic.
[frozen]
start = "build/rdr_lane/6_final.v"
keep = ["ports", "netlist", "clock_tree", "logic"]
reason = "a constraint-only change: the lane's constraint set takes the source latency that the released top delivers"

# THE ECO'S TARGETS
# The corrected source latency moves no path: setup at SS no more than 5 ps
# below release 1.1's +16.0 ps, and hold at FF at least 5 ps.
[[goal]]
figure = "setup_slack_ns"
min = 0.011

[[goal]]
figure = "hold_slack_ns"
min = 0.005
