source flow/common.tcl
source flow/checks.tcl

read_db $build/3_place.odb
read_corner_libraries
read_flow_constraints func
set_wire_estimates
set estimate_parasitics {estimate_parasitics -placement}
set_routing_layers -signal M2-$::env(TOP_SIGNAL_LAYER) -clock M4-$::env(TOP_SIGNAL_LAYER)

# The tree is routed on M5 and M6, whose resistance is about a third of the
# platform's estimate for clock wires.
set_wire_rc -clock -layer M5

set block [ord::get_db_block]

# SRAM CLOCK LEAD
# SRAM clock pins are asked to lead the registers, and the tree builds that
# lead as skew. It covers most of the 55 ps input hold of the SRAMs and adds
# the same to their read paths.
set macro_clock_pins [get_pins -of_objects [get_cells -filter "ref_name =~ fakeram*"] -filter "name == clk"]
set_clock_latency -$::env(MACRO_CLOCK_LEAD) $macro_clock_pins

source flow/gate_clones.tcl

# CLOCK TREE
clock_tree_synthesis -latency_as_skew -root_buf $::env(CTS_ROOT_BUFFER) -buf_list $::env(CTS_BUFFERS) \
  -max_skew $::env(CTS_MAX_SKEW) -sink_clustering_size $::env(CTS_CLUSTER_SIZE) \
  -sink_clustering_buffer $::env(CTS_SINK_BUFFER)

# GATED BRANCHES
# A clock gate with few registers can be left without a buffer of its own,
# which sign-off counts as a clock with no tree. Each such gate gets one.
set gate_buffers 0
foreach inst [$block getInsts] {
  if {![string match ICG* [[$inst getMaster] getName]]} {
    continue
  }
  set net [[$inst findITerm GCLK] getNet]
  set loads [lsearch -all -inline -not -exact [$net getITerms] [$inst findITerm GCLK]]
  set buffered 0
  foreach load $loads {
    if {[string match BUF* [[[$load getInst] getMaster] getName]]} {
      set buffered 1
    }
  }
  if {!$buffered} {
    set name [string map {\\ "" . _ [ _ ] _ $ _} [$inst getName]]
    insert_buffer -net [$net getName] -buffer_cell $::env(CTS_GATE_BUFFER) \
      -buffer_name ${name}_clock_buffer -net_name ${name}_clock_net
    incr gate_buffers
  }
}
puts "clock gates given a buffer: $gate_buffers"

# CLOCK ARRIVAL
# Mean of the early and late arrival at a clock pin, at a corner
proc clock_arrival {pin corner} {
  with_output_to_variable text [list report_arrival -scene $corner -digits 3 $pin]
  if {[regexp {\(clk \^\) r ([-0-9.]+):([-0-9.]+)} $text -> early late]} {
    return [expr {($early + $late) / 2.0}]
  }
  error "no clock arrival at [get_full_name $pin]"
}

source flow/skew_balance.tcl
source flow/scan_reorder.tcl

# SRAM CLOCK REPORT
# Lead of each SRAM clock over the mean clock of the registers that drive its
# inputs, at each corner
proc report_macro_clocks {report} {
  set channel [open $report w]
  puts $channel [format "%-44s %8s %8s %10s" macro "lead ps" "corner" registers]
  foreach macro [get_cells -filter "ref_name =~ fakeram*"] {
    set registers {}
    foreach cell [get_fanin -to [get_pins -of_objects $macro -filter "direction == input"] -startpoints_only -only_cells] {
      if {[llength [get_pins -quiet [get_full_name $cell]/CLK]] && ![string match ICG* [get_property $cell ref_name]]} {
        lappend registers [get_pins [get_full_name $cell]/CLK]
      }
    }
    foreach corner {slow fast} {
      set total 0.0
      foreach pin $registers {
        set total [expr {$total + [clock_arrival $pin $corner]}]
      }
      set lead [expr {$total / [llength $registers] - [clock_arrival [get_pins [get_full_name $macro]/clk] $corner]}]
      puts $channel [format "%-44s %8.1f %8s %10d" [get_full_name $macro] $lead $corner [llength $registers]]
    }
  }
  close $channel
}

# TIMING REPAIR
# The constraints are read again with the tree built, so that port delays
# count from the registers' mean clock arrival. Setup and hold are repaired
# in the functional mode, then hold in the shift mode, whose reset bypass the
# functional mode does not time.
set ::clock_tree_built 1
read_flow_constraints func
estimate_parasitics -placement
report_clock_skew > $reports/4_cts_skew_before_repair.rpt
set cells_before [llength [$block getInsts]]

repair_timing -setup -setup_margin $::env(SETUP_MARGIN)
repair_hold -setup_margin $::env(SETUP_MARGIN)

read_flow_constraints shift
estimate_parasitics -placement
repair_hold

read_flow_constraints func
estimate_parasitics -placement
repair_timing -setup -setup_margin $::env(SETUP_MARGIN)
set repair_cells [expr {[llength [$block getInsts]] - $cells_before}]

# LEGALISATION
detailed_placement
global_connect
check_placement -verbose

# CHECKS
check_supplies 4_cts

# REPORTS
report_macro_clocks $reports/4_cts_macro_clocks.rpt
report_modes 4_cts
report_clock_skew -corner slow > $reports/4_cts_skew.rpt
report_clock_skew -corner fast >> $reports/4_cts_skew.rpt
report_clock_latency -corner slow > $reports/4_cts_latency.rpt
report_clock_latency -corner fast >> $reports/4_cts_latency.rpt
write_summary 4_cts
set channel [open $reports/4_cts_summary.rpt a]
puts $channel [format "%-26s %d" "cells added by repair" $repair_cells]
puts $channel [format "%-26s %d" "hold buffers" $hold_buffers]
close $channel
write_stage 4_cts
