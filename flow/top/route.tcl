set ::clock_tree_built 1
source [file join [file dirname [info script]] load.tcl]

set_routing_layers -signal $signal_layers -clock $clock_layers
set_dont_use $dont_use_cells
set_propagated_clock [all_clocks]
set reports $::env(STAGE_REPORT_DIR)

proc report_slack {report label} {
  set channel [open $report a]
  foreach corner {slow fast} {
    foreach {check side} {setup max hold min} {
      puts $channel [format "%-22s %-6s %-6s WNS %9.1f ps  TNS %11.1f ps" $label $corner $check \
        [sta::time_sta_ui [sta::worst_slack_scene [sta::find_corner $corner] $side]] \
        [sta::time_sta_ui [sta::total_negative_slack_scene_cmd [sta::find_corner $corner] $side]]]
    }
  }
  close $channel
}
file delete $reports/5_route_slack.rpt

# GLOBAL ROUTE
# Signals run on M2 to M7, and M8 and M9 carry only the power mesh.
set_global_routing_layer_adjustment M2-M7 $route_adjustment
global_route -congestion_report_file $reports/5_route_congestion.rpt
estimate_parasitics -global_routing

# The constraints are read again on the routed estimate, so that the port
# delays count from the register nearest the mean clock arrival there, not
# from one picked on arrivals without wires.
read_sdc $::env(TOP_SDC)
free_scan_enable
set_propagated_clock [all_clocks]
estimate_parasitics -global_routing
report_slack $reports/5_route_slack.rpt "global route"

# REPAIR ON GLOBAL ROUTES
# Slews and setup are repaired once more on the routed estimate, and the
# changed nets are routed again. Hold is not: the estimate reads the long
# clock wires slower than the extraction does, so hold at FF read up to 18 ps
# short there, and its repair put 1,335 buffers, a third of them on the
# ingress paths at the south end of the spine, where they took the static drop
# over its limit. Without them hold at FF is +5 ps after extraction. Hold stays
# repaired at the clock tree with its margin.
global_route -start_incremental
repair_design -case_ports -slew_margin $slew_margin
repair_timing -setup -setup_margin $setup_margin
detailed_placement
global_route -end_incremental -congestion_report_file $reports/5_route_congestion_repair.rpt
estimate_parasitics -global_routing
report_slack $reports/5_route_slack.rpt "global route, repaired"

# DETAILED ROUTE
detailed_route -output_drc $reports/5_route_drc.rpt -verbose 1
check_antennas -report_file $reports/5_route_antennas.rpt

define_process_corner -ext_model_index 0 X

# LANE CLOCK PIN TRIM
# The delay stages in front of the lane clock pins were chosen on estimated
# wires, and the extracted arrival came out up to 8 ps off. Each stage may
# take the L, SL or R flavour of its cell, which share one footprint, so the
# flavours are tried on the extracted layout and the set whose late arrival
# at the slow corner, as the lane's set counts its source latency, lies
# nearest the latency is kept, with no wire changed.
if {[info exists lane_pin_latency]} {
  extract_parasitics -for_timing -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
  proc pin_arrival {pin} {
    with_output_to_variable text [list report_arrival -scene slow -digits 3 $pin]
    if {![regexp {\(clk \^\) r ([-0-9.]+):([-0-9.]+)} $text -> early late]} {
      error "no clock arrival at [get_full_name $pin]"
    }
    return $late
  }
  set report [open $reports/5_route_lane_pins.rpt w]
  foreach pin [get_pins -of_objects [get_cells -filter "ref_name == $lane_master"] -filter "name == clk"] {
    set lane [get_full_name [get_cells -of_objects $pin]]
    set stages [lsort [lmap cell [get_cells -quiet ${lane}_clock_delay_*] {get_full_name $cell}]]
    set before [pin_arrival $pin]
    set choices [list {}]
    foreach stage $stages {
      set extended {}
      foreach choice $choices {
        foreach flavour {L SL R} {
          lappend extended [concat $choice $flavour]
        }
      }
      set choices $extended
    }
    set best ""
    foreach choice $choices {
      foreach stage $stages flavour $choice {
        set cell [get_property [get_cells $stage] ref_name]
        replace_cell $stage [regsub {_ASAP7_75t_[A-Z]+$} $cell _ASAP7_75t_$flavour]
      }
      set miss [expr {abs([pin_arrival $pin] - $lane_pin_latency)}]
      if {$best eq "" || $miss < $best_miss} {
        set best $choice
        set best_miss $miss
      }
    }
    foreach stage $stages flavour $best {
      set cell [get_property [get_cells $stage] ref_name]
      replace_cell $stage [regsub {_ASAP7_75t_[A-Z]+$} $cell _ASAP7_75t_$flavour]
    }
    puts $report [format "%-12s %d stages %-10s %6.1f ps before, %6.1f ps after, against %s ps" \
      [get_full_name $pin] [llength $stages] [join $best ,] $before [pin_arrival $pin] $lane_pin_latency]
  }
  close $report
  exec cat $reports/5_route_lane_pins.rpt >@ stdout
}

# HOLD AFTER ROUTING
# The top keeps no hold repair on the routed estimate (above). Endpoints
# that the extraction puts under the routed margin get one delay cell each.
set route_hold_cell $route_hold_delay_cell
set route_hold_setup_floor $route_hold_setup_floor
set route_hold_modes {func}
set route_hold_rules $::env(PLATFORM_DIR)/rcx_patterns.rules
set route_hold_top_layer M7
set route_hold_fill {}
proc load_hold_mode {mode} {
  read_sdc $::env(TOP_SDC)
  free_scan_enable
  set_propagated_clock [all_clocks]
}
source [file join [file dirname [info script]] .. route_hold.tcl]

# FILL
filler_placement $fill_cells
connect_supplies
check_placement -verbose

write_stage

# EXTRACTED TIMING
extract_parasitics -for_timing -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
report_slack $reports/5_route_slack.rpt "detailed route"
report_checks -path_delay max -group_path_count 10 -fields {slew cap fanout} -corner slow > $reports/5_route_setup.rpt
report_checks -path_delay min -group_path_count 10 -fields {slew cap fanout} -corner fast > $reports/5_route_hold.rpt
