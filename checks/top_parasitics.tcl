# INPUTS
foreach name {TOP_PARASITICS_DEF TOP_PARASITICS_SPEF TOP_PARASITICS_LEF_FILES TOP_PARASITICS_RULES THREADS} {
  if {![info exists ::env($name)] || [string trim $::env($name)] eq ""} {
    error "top parasitics: $name is not set"
  }
}
set_thread_count $::env(THREADS)
foreach path [concat $::env(TOP_PARASITICS_LEF_FILES) $::env(TOP_PARASITICS_DEF) $::env(TOP_PARASITICS_RULES)] {
  if {![file isfile $path] || [file size $path] == 0} {
    error "top parasitics: missing or empty input $path"
  }
}

foreach lef $::env(TOP_PARASITICS_LEF_FILES) {
  read_lef $lef
}
read_def $::env(TOP_PARASITICS_DEF)

# EXTRACTION
# Only a routed top can be extracted. The lanes are abstracts here, and their
# own parasitics are read under each instance in the flat session.
set routed 0
foreach net [[ord::get_db_block] getNets] {
  if {[$net getWire] ne "NULL"} {
    incr routed
  }
}
if {$routed == 0} {
  error "top parasitics: $::env(TOP_PARASITICS_DEF) has no routed nets"
}
extract_parasitics -ext_model_file $::env(TOP_PARASITICS_RULES)
write_spef $::env(TOP_PARASITICS_SPEF)
puts "top parasitics: $routed routed nets extracted"
