source [file join [file dirname [info script]] load.tcl]

# SPARE CELLS
# Placed once the port and repair buffers stand, so that the islands reach
# them too, and joined to the fences that they stand in
source $flow_dir/../spares.tcl

# LEGALISATION
adopt_free_cells
detailed_placement
optimize_mirroring
check_placement -verbose

# REPORTS
set reports $::env(STAGE_REPORT_DIR)
estimate_parasitics -placement
report_checks -path_delay max -group_path_count 10 -fields {slew cap fanout} > $reports/3_place_setup.rpt
report_tns > $reports/3_place_slack.rpt
report_wns >> $reports/3_place_slack.rpt
report_design_area > $reports/3_place_area.rpt
check_setup -verbose > $reports/3_place_check_setup.rpt

# Cells of the top alone, without taps, endcaps and lanes
set cells 0
set flops 0
set buffers 0
set cell_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master getType] in {CORE_WELLTAP ENDCAP}} {
    continue
  }
  incr cells
  set cell_area [expr {$cell_area + [ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
  if {[string match SDFH* [$master getName]] || [string match DFF* [$master getName]]} {
    incr flops
  }
  if {[string match BUF* [$master getName]]} {
    incr buffers
  }
}
set summary [open $reports/3_place_summary.rpt w]
puts $summary [format "%-22s %d" cells $cells]
puts $summary [format "%-22s %d" flops $flops]
puts $summary [format "%-22s %d" buffers $buffers]
puts $summary [format "%-22s %.1f um2" "cell area" $cell_area]
puts $summary [format "%-22s %.1f ps" "setup WNS" [sta::time_sta_ui [sta::worst_slack_cmd max]]]
puts $summary [format "%-22s %.1f ps" "setup TNS" [sta::time_sta_ui [sta::total_negative_slack_cmd max]]]
close $summary

write_stage
write_verilog [file rootname $::env(STAGE_OUTPUT)].v
