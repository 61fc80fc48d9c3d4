source flow/common.tcl
source flow/checks.tcl

read_db $build/4_cts.odb
read_corner_libraries
set ::clock_tree_built 1
read_flow_constraints func
set_wire_estimates
set_extraction_rules_file $::env(RCX_RULES)

# LAYERS
# Signals and the clock stay on M6 and below, the lane's share of the stack.
# The clock keeps off M2 and M3, where the cells' pins crowd.
set_routing_layers -signal M2-$::env(TOP_SIGNAL_LAYER) -clock M4-$::env(TOP_SIGNAL_LAYER)
set_global_routing_layer_adjustment M2-$::env(TOP_SIGNAL_LAYER) 0.25

# GLOBAL ROUTE
global_route -congestion_report_file $reports/5_route_congestion.rpt -verbose
set estimate_parasitics {estimate_parasitics -global_routing}
estimate_parasitics -global_routing
report_tns > $reports/5_1_global_route_slack.rpt
report_wns >> $reports/5_1_global_route_slack.rpt
report_worst_slack -min >> $reports/5_1_global_route_slack.rpt

# REPAIR ON GLOBAL ROUTES
global_route -start_incremental
repair_timing -setup -setup_margin $::env(SETUP_MARGIN)
repair_hold -setup_margin $::env(SETUP_MARGIN)
read_flow_constraints shift
estimate_parasitics -global_routing
repair_hold
read_flow_constraints func
detailed_placement
global_route -end_incremental -congestion_report_file $reports/5_route_congestion_repair.rpt
estimate_parasitics -global_routing
report_tns > $reports/5_2_global_route_repair_slack.rpt
report_wns >> $reports/5_2_global_route_repair_slack.rpt
report_worst_slack -min >> $reports/5_2_global_route_repair_slack.rpt
write_stage 5_1_global_route

# ANTENNAS
# The kit's technology LEF has no antenna rules, so this check is expected to
# find nothing. Any finding stops the stage.
check_antennas -report_file $reports/5_route_antennas.rpt
if {[ant::antenna_violation_count] > 0} {
  fail_stage $reports/5_route_antennas.rpt "antenna violations after global routing"
}

# FILL
# Rows are filled ahead of detailed routing, so that the router sees the
# decaps' metal.
filler_placement $::env(FILL_CELLS)
global_connect
check_placement -verbose

# DETAILED ROUTE
detailed_route -output_drc $reports/5_route_drc.rpt -bottom_routing_layer M2 \
  -top_routing_layer $::env(TOP_SIGNAL_LAYER) -verbose 1
check_antennas -report_file $reports/5_route_antennas_detailed.rpt

set route_hold_cell $::env(ROUTE_HOLD_CELL)
set route_hold_margin $::env(ROUTE_HOLD_MARGIN)
set route_hold_setup_floor $::env(ROUTE_HOLD_SETUP_FLOOR)
set route_hold_modes {shift func}
set route_hold_rules $::env(RCX_RULES)
set route_hold_top_layer $::env(TOP_SIGNAL_LAYER)
set route_hold_fill $::env(FILL_CELLS)
proc load_hold_mode {mode} {
  read_flow_constraints $mode
}
source flow/route_hold.tcl

# CHECKS
check_supplies 5_route

# REPORTS
set estimate_parasitics {extract_parasitics -for_timing}
report_modes 5_route
report_clock_skew -corner slow > $reports/5_route_skew.rpt
report_clock_skew -corner fast >> $reports/5_route_skew.rpt
report_clock_latency -corner slow > $reports/5_route_latency.rpt
report_clock_latency -corner fast >> $reports/5_route_latency.rpt
write_summary 5_route
set channel [open $reports/5_route_summary.rpt a]
puts $channel [format "%-26s %d" "hold buffers" $hold_buffers]
close $channel
write_stage 5_route
