set_thread_count $::env(THREADS)

foreach lef $::env(VIEW_LEF_FILES) {
  read_lef $lef
}
read_def $::env(VIEW_DEF)

# PARASITICS
# The top's own nets only. The lanes are abstracts here and hand over their
# own parasitics.
if {[info exists ::env(VIEW_EXTRACT)]} {
  extract_parasitics -ext_model_file $::env(VIEW_RULES)
  write_spef $::env(VIEW_SPEF)
}

# TIMING VIEW
# One corner a session, with the lanes' views of the same corner, so that no
# arc carries another corner's delays. The constraints have no driving cells,
# so no port arc carries the clock driver's delay either.
foreach lib $::env(VIEW_LIBS) {
  read_liberty $lib
}
set ::clock_tree_built 1
read_sdc $::env(VIEW_SDC)
set_propagated_clock [all_clocks]
read_spef $::env(VIEW_SPEF)
write_timing_model -library_name calcite_rdr_$::env(VIEW_CORNER) $::env(VIEW_LIB)

# ABSTRACT
# Every layer that the top uses is blocked over the whole outline, which
# covers the process monitor's keep-out on M1 to M7.
if {[info exists ::env(VIEW_ABSTRACT)]} {
  write_abstract_lef -bloat_occupied_layers $::env(VIEW_ABSTRACT)
}
