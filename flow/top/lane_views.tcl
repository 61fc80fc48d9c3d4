# LANE VIEWS FOR THE TOP
# The top is placed against an abstract of the lane until the routed lane's
# views exist. Each corner's timing view is written in a session of its own,
# from constraints without driving cells, so that no port arc carries another
# corner's or the clock driver's delay.
set_thread_count $::env(THREADS)
read_db $::env(LANE_DB)
foreach lib $::env(LANE_LIB_FILES) {
  read_liberty $lib
}

# A lane with a clock tree is timed with propagated clocks and without the
# source latency that its own constraints assume, so that the view carries
# the tree's insertion delay as clock tree paths for the top's tree builder.
set lane_tree [expr {[info exists ::env(LANE_CLOCK_TREE)] && $::env(LANE_CLOCK_TREE)}]
if {$lane_tree} {
  set ::clock_tree_built 1
}
read_sdc $::env(LANE_SDC)
if {$lane_tree} {
  set_clock_latency -source 0 [all_clocks]
  set_propagated_clock [all_clocks]
}
source $::env(PLATFORM_DIR)/setRC.tcl
estimate_parasitics -placement

if {[info exists ::env(LANE_ABSTRACT_LEF)]} {
  write_abstract_lef -bloat_occupied_layers $::env(LANE_ABSTRACT_LEF)
}
write_timing_model -library_name rdr_lane_$::env(LANE_CORNER) $::env(LANE_ABSTRACT_LIB)
