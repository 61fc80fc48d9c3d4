set_thread_count $::env(THREADS)

# One corner a session, so that no arc of the view carries another corner's
# delays. The constraints have no driving cells, so no port arc carries the
# clock driver's delay either.
read_db $::env(BUILD_DIR)/6_final.odb
foreach lib $::env(VIEW_LIBS) {
  read_liberty $lib
}
set ::clock_tree_built 1
read_sdc $::env(VIEW_SDC)
set_propagated_clock [all_clocks]
read_spef $::env(BUILD_DIR)/6_final.spef

write_timing_model -library_name rdr_lane_$::env(VIEW_CORNER) $::env(VIEW_LIB)
if {[info exists ::env(VIEW_LEF)]} {
  write_abstract_lef -bloat_occupied_layers $::env(VIEW_LEF)
}
