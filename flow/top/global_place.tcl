source [file join [file dirname [info script]] load.tcl]

# LAYERS AND CELLS
set_routing_layers -signal $signal_layers -clock $clock_layers
set_dont_use $dont_use_cells

# GLOBAL PLACEMENT
# Wire length drives the top's placement. Timing-driven placement rebuffered
# every long spine net at this stage and nearly doubled the cell count.
global_placement -density $place_density

estimate_parasitics -placement
report_design_area
report_worst_slack -max
report_tns

write_stage
