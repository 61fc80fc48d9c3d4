set ::clock_tree_built 1
source [file join [file dirname [info script]] load.tcl]

set_routing_layers -signal $signal_layers -clock $clock_layers
set_dont_use $dont_use_cells
set_wire_rc -clock -layer M5
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# SHIFT MODE HOLD
# The shift mode times the chains and the reset bypass, which the functional
# mode does not. Its hold is repaired without giving up functional setup,
# which the next stage checks again.
repair_timing -hold -hold_margin $hold_margin

detailed_placement
check_placement -verbose

set reports $::env(STAGE_REPORT_DIR)
set channel [open $reports/4_shift_slack.rpt w]
foreach corner {slow fast} {
  foreach {check side} {setup max hold min} {
    puts $channel [format "shift  %-6s %-6s WNS %9.1f ps  TNS %11.1f ps" $corner $check \
      [sta::time_sta_ui [sta::worst_slack_scene [sta::find_corner $corner] $side]] \
      [sta::time_sta_ui [sta::total_negative_slack_scene_cmd [sta::find_corner $corner] $side]]]
  }
}
close $channel
exec cat $reports/4_shift_slack.rpt >@ stdout

write_stage
