# The lane as released, from the flow's build
include = ["signoff/rdr_lane.limits.toml", "signoff/rdr_lane.common.toml"]

[files]
synth = "build/rdr_lane/1_synth.v"
def = "build/rdr_lane/6_final.def"
gds = "build/rdr_lane/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/rdr_lane.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/rdr_lane.shift.sdc"]
