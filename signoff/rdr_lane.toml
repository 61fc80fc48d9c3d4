# The lane as released, from the flow's build
include = ["signoff/rdr_lane.limits.toml", "signoff/rdr_lane.common.toml", "signoff/rdr_lane.budgets.toml"]
design = "designs/rdr_lane.json"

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

# POWER RECOVERY
# The logic's power at the workload, all but the SRAM rows, at least 10%
# below release 1.2's 8.715 mW (power_mw 62.737 less macro_power_mw 54.023
# in that release's run of this configuration).
[[goal]]
figure = "logic_power_mw"
value = "power_mw - macro_power_mw"
max = 7.843

# Setup at SS at least 5 ps. The 5 ps of hold at FF are a target of flat
# timing, which make flat-timing and make eco-check judge in every copy.
[[goal]]
figure = "setup_slack_ns"
min = 0.005
