# The lane after the detection change, made as a metal-only ECO of the base
# lane's spare cells (eco/lane_change.tcl), against the patched RTL and bench
include = ["signoff/rdr_lane.limits.toml", "signoff/rdr_lane.common.toml", "signoff/rdr_lane.budgets.toml"]
design = "build/change/designs/rdr_lane.json"

[files]
synth = "build/rdr_lane_change/1_synth.v"
def = "build/rdr_lane_change/6_final.def"
gds = "build/rdr_lane_change/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/rdr_lane.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/rdr_lane.shift.sdc"]

# The change rewires spare cells of the base layers and nothing else: every
# cell of the base lane keeps its master, place and orientation, fill
# included, and ports, pins, pin order, outline and clock tree are the
# base's. The logic changes by design, and equiv proves the netlist against
# the resynthesised patched RTL.
[frozen]
start = "build/rdr_lane/6_final.def"
keep = ["ports", "pins", "pin_order", "outline", "clock_tree", "placement", "base_layers"]
reason = "metal-only ECO: spare cells of the base lane rewired for the detection change"

[[goal]]
figure = "cells_added"
max = 0

[[goal]]
figure = "cells_removed"
max = 0

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "cells_resized"
max = 0

# The base lane's goals hold on the changed lane too.
[[goal]]
figure = "logic_power_mw"
value = "power_mw - macro_power_mw"
max = 7.843

[[goal]]
figure = "setup_slack_ns"
min = 0.005
