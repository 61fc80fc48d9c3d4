set ::clock_tree_built 1
source [file join [file dirname [info script]] load.tcl]

set_propagated_clock [all_clocks]
set reports $::env(STAGE_REPORT_DIR)

# FINAL VIEWS
connect_supplies
write_stage
write_verilog -remove_cells [get_lib_cells -quiet {*/FILLER* */DECAP* */TAPCELL*}] [file rootname $::env(STAGE_OUTPUT)].v

# SUMMARY
set cells 0
set cell_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master getType] in {CORE_WELLTAP ENDCAP CORE_SPACER} || [string match {DECAP*} [$master getName]] || [string match {FILLER*} [$master getName]]} {
    continue
  }
  incr cells
  set cell_area [expr {$cell_area + [ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
}
set channel [open $reports/6_final_summary.rpt w]
puts $channel [format "%-22s %d" cells $cells]
puts $channel [format "%-22s %.1f um2" "cell area" $cell_area]
close $channel
exec cat $reports/6_final_summary.rpt >@ stdout
