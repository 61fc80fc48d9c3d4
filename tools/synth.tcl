set_thread_count $::env(THREADS)

# LIBRARIES
# Slow corner only. The first library names the time unit (ps) and the macros
# come last.
foreach lib $::env(LIBS_SLOW) {
  read_liberty $lib
}
foreach lib $::env(MACRO_LIBS) {
  read_liberty $lib
}
foreach lef [concat $::env(TECH_LEF) $::env(CELL_LEFS) $::env(MACRO_LEFS)] {
  read_lef $lef
}
set_dont_use $::env(DONT_USE)

# REGISTERS
# Registers keep their RTL names and polarity, so the sign-off RTL check and
# the equivalence checker can pair them one to one.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# DESIGN
read_rtl -top $::env(DESIGN_TOP) {*}$::env(RTL_FILES)

# The reset synchronizers stay whole, so that their test-mode bypass remains a
# mux that case analysis can cut in functional mode.
if {$::env(DESIGN_TOP) eq "calcite_rdr"} {
  set_keep_hierarchy rdr_reset_sync
}
# The lane's source latency is read as the flow's fixed figure (see the
# flow's read_constraints), so that a new figure from the top leaves the
# netlist as it is.
set channel [open $::env(SDC_FUNC)]
set constraints [read $channel]
close $channel
if {[regexp -line {^[ \t]*set_clock_latency[ \t]+-source} $constraints]} {
  regsub -all -line {^([ \t]*set_clock_latency[ \t]+-source[ \t]+)[-0-9.]+} $constraints \
    "\\1$::env(FLOW_SOURCE_LATENCY)" constraints
}
set flow_sdc $::env(BUILD_DIR)/flow_[file tail $::env(SDC_FUNC)]
set channel [open $flow_sdc w]
puts -nonewline $channel $constraints
close $channel
read_sdc -read_dir /opt/signoff $flow_sdc

synthesize -stages $::env(BUILD_DIR)/1_synth_stages

# REPORTS
set reports $::env(BUILD_DIR)/reports
report_results > $reports/1_synth_results.rpt
report_cell_usage > $reports/1_synth_cells.rpt
report_estimate > $reports/1_synth_estimate.rpt
report_checks -path_count 20 > $reports/1_synth_paths.rpt

write_netlist $::env(BUILD_DIR)/1_synth.v
