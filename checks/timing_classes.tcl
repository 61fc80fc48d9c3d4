# SETTINGS
set check_name "timing classes"
source checks/session.tcl

set netlist [input_file [setting CLASS_NETLIST]]
set spef [input_file [setting CLASS_SPEF]]
set sdc [input_file [setting CLASS_SDC]]
set design [setting CLASS_DESIGN]
set out [setting CLASS_OUT]
set_thread_count [setting THREADS]

# LIBRARIES AND NETLIST
# The cells' libraries come first, since the first names the time unit.
foreach lib [setting CLASS_LIB_FILES] {
  read_liberty [input_file $lib]
}
read_verilog $netlist
link_design $design

# PARASITICS AND CONSTRAINTS
# The parasitics are read ahead of the constraints, so that the port budgets
# count from the registers' mean clock arrival on the extracted wires.
read_spef $spef
set ::clock_tree_built 1
read_sdc $sdc
set_propagated_clock [all_clocks]

# ENDPOINTS
# Every endpoint at SS with its worst slack and the path's start, one line
# each, for the classes of checks/timing_classes.py
set channel [open $out w]
set count 0
foreach path [find_timing_paths -path_delay max -group_path_count 1000000 -endpoint_path_count 1 -unique_paths_to_endpoint] {
  puts $channel [format "%.1f\t%s\t%s" [get_property $path slack] \
    [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]]
  incr count
}
close $channel
if {$count == 0} {
  error "timing classes: no timed endpoint in $design"
}
puts "timing classes: $count endpoints of $design written to $out"
