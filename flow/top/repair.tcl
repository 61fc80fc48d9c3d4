source [file join [file dirname [info script]] load.tcl]

set_routing_layers -signal $signal_layers -clock $clock_layers
set_dont_use $dont_use_cells

# PORT BUFFERS
# The test controls are under case analysis, which buffer_ports passes over, so
# they get their buffers by hand and their trees from repair_design.
buffer_ports -inputs -outputs
foreach port {scan_en test_mode} {
  insert_buffer -net $port -buffer_cell $port_buffer -buffer_name ${port}_port -net_name ${port}_port
}

# REPAIR
# Slew, capacitance and fanout first.
estimate_parasitics -placement
repair_design -case_ports
repair_tie_fanout -separation 1 [lindex [get_lib_pins -quiet TIELOx1_ASAP7_75t_*/L] 0]
repair_tie_fanout -separation 1 [lindex [get_lib_pins -quiet TIEHIx1_ASAP7_75t_*/H] 0]

adopt_free_cells
detailed_placement

# SETUP REPAIR
# Against ideal clocks, with the lanes' lead set as latency on their clock
# pins. Legalising moves cells, so a second round mends what it cost.
estimate_parasitics -placement
repair_timing -setup -setup_margin 10
adopt_free_cells
detailed_placement

estimate_parasitics -placement
repair_timing -setup -setup_margin 10

estimate_parasitics -placement
report_worst_slack -max
report_tns

write_stage
