source flow/common.tcl
source flow/checks.tcl

read_db $build/5_route.odb
read_corner_libraries
set ::clock_tree_built 1
set_extraction_rules_file $::env(RCX_RULES)

# THRESHOLD SWAP
# The swaps that the previous stage chose by slack
set block [ord::get_db_block]
set channel [open $build/5_3_vt_swap.tsv]
set swaps 0
foreach line [split [string trim [read $channel]] \n] {
  if {$line eq ""} {
    continue
  }
  lassign [split $line \t] name from to
  set inst [$block findInst $name]
  if {$inst eq "NULL" || [[$inst getMaster] getName] ne $from} {
    error "threshold swap: $name is not a $from"
  }
  $inst swapMaster [[ord::get_db] findMaster $to]
  incr swaps
}
close $channel
puts "threshold swap: $swaps cells"

# FINAL DATABASE
# Written before extraction, which drops the router's patches.
global_connect
check_placement -verbose
check_supplies 6_final
write_stage 6_final
write_verilog $build/6_final.v

# PARASITICS
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $build/6_final.spef

# REPORTS
set estimate_parasitics [list read_spef $build/6_final.spef]
report_modes 6_final
report_clock_skew -corner slow > $reports/6_final_skew.rpt
report_clock_skew -corner fast >> $reports/6_final_skew.rpt
report_clock_latency -corner slow > $reports/6_final_latency.rpt
report_clock_latency -corner fast >> $reports/6_final_latency.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/6_final_electrical.rpt
write_summary 6_final
