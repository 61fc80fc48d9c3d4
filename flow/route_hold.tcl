# HOLD AFTER ROUTING
# The repairs before routing work on estimated wires, which read up to a few
# ps more or less hold than the extracted ones. Each endpoint that the
# extraction puts under the routed hold margin gets one delay cell ahead of
# its pin. Only the new cells are legalised, and only the nets that they
# split are routed again. The level's route script sets the delay cell, the
# margin, the setup floor, the modes, the extraction rules, the top routing layer and the fill
# cells (none where it fills afterwards), and gives load_hold_mode, which
# reads a mode's constraints.
set block [ord::get_db_block]
extract_parasitics -for_timing -ext_model_file $route_hold_rules

set hold_pins {}
foreach mode $route_hold_modes {
  load_hold_mode $mode
  foreach path [find_timing_paths -path_delay min -corner fast -group_path_count 10000 -endpoint_path_count 1 \
      -slack_max $route_hold_margin] {
    set pin [get_property $path endpoint]
    if {[get_property $pin is_port]} {
      continue
    }
    lappend hold_pins [get_full_name $pin]
  }
}
set hold_pins [lsort -unique $hold_pins]

# A delay cell would break setup where the endpoint has less setup slack
# than the floor (the cell's delay at SS with the setup margin), so such an
# endpoint keeps the hold that the repairs before routing gave it.
set setup_bound {}
foreach name $hold_pins {
  set setup [get_property [get_pins $name] slack_max]
  if {[string is double -strict $setup] && $setup < $route_hold_setup_floor} {
    lappend setup_bound $name
  }
}
set hold_pins [lmap name $hold_pins { expr {$name in $setup_bound ? [continue] : $name} }]
puts "hold after routing: [llength $hold_pins] endpoints under $route_hold_margin ps, [llength $setup_bound] more left for their setup"

if {[llength $hold_pins] > 0} {
  set start_cells {}
  foreach inst [$block getInsts] {
    set name [[$inst getMaster] getName]
    if {![string match FILLER* $name] && ![string match DECAP* $name]} {
      lappend start_cells [list $inst [$inst getPlacementStatus]]
    }
  }
  remove_fillers
  global_route -start_incremental

  set added {}
  unset_dont_use $route_hold_cell
  foreach name $hold_pins {
    set pin [get_pins $name]
    set cut [string last / $name]
    set iterm [[$block findInst [string range $name 0 [expr {$cut - 1}]]] findITerm [string range $name [expr {$cut + 1}] end]]
    lassign [[$iterm getInst] getLocation] x y
    insert_buffer -buffer_cell $route_hold_cell -load_pins $pin \
      -location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]] \
      -buffer_name route_hold_ -net_name route_hold_net_
    set driver NULL
    foreach other [[$iterm getNet] getITerms] {
      if {[$other isOutputSignal]} {
        set driver $other
      }
    }
    if {$driver eq "NULL" || [[[$driver getInst] getMaster] getName] ne $route_hold_cell} {
      error "hold after routing: no delay cell drives $name"
    }
    lappend added [$driver getInst]
  }
  set_dont_use $route_hold_cell
  incr ::hold_buffers [llength $added]

  # Where the level has fences, the new cells join the nearest. The start's
  # cells are locked, so only the new cells move.
  if {[llength [info procs adopt_free_cells]]} {
    adopt_free_cells
  }
  foreach entry $start_cells {
    [lindex $entry 0] setPlacementStatus LOCKED
  }
  detailed_placement
  foreach entry $start_cells {
    [lindex $entry 0] setPlacementStatus [lindex $entry 1]
  }
  check_placement -verbose

  # Both nets of each new cell are routed again
  foreach inst $added {
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {[$iterm getSigType] eq "SIGNAL" && $net ne "NULL" && [$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
      }
    }
  }
  global_route -end_incremental -congestion_report_file $reports/5_route_congestion_hold.rpt
  detailed_route -output_drc $reports/5_route_drc.rpt -bottom_routing_layer M2 \
    -top_routing_layer $route_hold_top_layer -verbose 1
  if {[llength $route_hold_fill]} {
    filler_placement $route_hold_fill
  }
  global_connect
  check_placement -verbose
}
