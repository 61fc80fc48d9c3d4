source flow/common.tcl
source flow/checks.tcl

read_db $build/2_floorplan.odb
read_libraries
read_constraints $::env(SDC_FUNC)
set_wire_estimates
set_routing_layers -signal M2-$::env(TOP_SIGNAL_LAYER)

# GLOBAL PLACEMENT
global_placement -timing_driven -density $::env(PLACE_DENSITY)
write_stage 3_1_global_place

# SCAN
source flow/scan_stitch.tcl

# PORT BUFFERS
# The scan controls are under case analysis, which buffer_ports passes over,
# so they get their buffers by hand and their trees from repair_design.
buffer_ports -inputs -outputs
foreach port {scan_en test_mode} {
  insert_buffer -net $port -buffer_cell BUFx4_ASAP7_75t_$::env(PRIMARY_VT) -buffer_name ${port}_port -net_name ${port}_port
}

# REPAIR
estimate_parasitics -placement
repair_design -case_ports
repair_timing -setup

# SPARE CELLS
# Placed once the port and repair buffers stand, so that the islands reach
# them too
set spare_mix $::env(SPARE_MIX)
set spare_vt $::env(PRIMARY_VT)
set spare_reach $::env(SPARE_REACH)
set spare_dense $::env(SPARE_DENSE)
set spare_dense_reach $::env(SPARE_DENSE_REACH)
set spare_tie_fanout $::env(SPARE_TIE_FANOUT)
source flow/spares.tcl

# LEGALISATION
detailed_placement
global_connect
check_placement -verbose

# CHECKS
check_constraints 3_place
check_macros 3_place
check_supplies 3_place

# REPORTS
estimate_parasitics -placement
report_checks -path_delay max -group_path_count 20 -fields {slew cap fanout} > $reports/3_place_setup.rpt
report_tns > $reports/3_place_slack.rpt
report_wns >> $reports/3_place_slack.rpt
report_design_area > $reports/3_place_area.rpt
write_summary 3_place
write_stage 3_place
write_verilog $build/3_place.v
