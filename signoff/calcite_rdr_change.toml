# The top as handed over in release 1.4, unchanged, with the lanes after the
# detection change: its layout is the hold ECO's, read against the changed
# lane's views and written as an assembly of its own (eco/change_top.tcl),
# and the lane's views, GDS and sign-off run are the changed lane's. The
# top's RTL is the release's, so equivalence is against its synthesis.
include = ["signoff/calcite_rdr.limits.toml", "signoff/calcite_rdr.common.toml"]
design = "build/change/designs/calcite_rdr.json"

[vars]
func_sdc = "constraints/calcite_rdr.func.sdc"
lane = "build/rdr_lane_change"

[files]
synth = "build/calcite_rdr/1_synth.v"
def = "build/calcite_rdr_change/6_final.def"
gds = "build/calcite_rdr_change/6_final.gds"

# HARDENED LANE
[[macro]]
name = "rdr_lane"
lef = "$lane/views/rdr_lane.lef"
gds = "$lane/6_final.gds"
lib = { slow = "$lane/views/rdr_lane_ss.lib", typical = "$lane/views/rdr_lane_tt.lib", fast = "$lane/views/rdr_lane_ff.lib" }
report = "build/signoff/rdr_lane_change/report.json"

# Nothing of the top changes: the top as handed over is the start.
[frozen]
start = "build/calcite_rdr_eco/6_final.def"
keep = ["ports", "netlist", "logic", "clock_tree", "placement", "base_layers", "pins", "pin_order", "outline"]
reason = "the detection change is inside the lanes, so the top as handed over is kept whole"

# The targets of the top as handed over: hold at FF at least 5 ps, and setup
# at SS no more than 5 ps below the top as built (+129.7 ps)
[[goal]]
figure = "hold_slack_ns"
min = 0.005

[[goal]]
figure = "setup_slack_ns"
min = 0.124
