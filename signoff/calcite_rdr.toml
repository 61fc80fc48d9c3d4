# The top as released, from the flow's build
include = ["signoff/calcite_rdr.limits.toml", "signoff/calcite_rdr.common.toml"]
design = "designs/calcite_rdr.json"

[vars]
func_sdc = "constraints/calcite_rdr.func.sdc"
lane = "build/rdr_lane"

[files]
synth = "build/calcite_rdr/1_synth.v"
def = "build/calcite_rdr/6_final.def"
gds = "build/calcite_rdr/6_final.gds"

# HARDENED LANE
[[macro]]
name = "rdr_lane"
lef = "$lane/views/rdr_lane.lef"
gds = "$lane/6_final.gds"
lib = { slow = "$lane/views/rdr_lane_ss.lib", typical = "$lane/views/rdr_lane_tt.lib", fast = "$lane/views/rdr_lane_ff.lib" }
