# HOLD ECO ON THE RELEASED TOP
# Starts from the released top's routed layout and puts one delay cell ahead
# of each pin that the target list names: the capture of a top endpoint whose
# hold at FF is thin in flat timing, or the top endpoints of the thinnest hold
# paths from a lane output whose hold leaves the lane less outside than its
# constraint set gives. Every cell of the start keeps its place: only the new
# cells are legalised, the nets that they split are routed again, and fill is
# put back.
set ::clock_tree_built 1
source [file join [file dirname [file normalize [info script]]] .. flow top load.tcl]

set_routing_layers -signal $signal_layers -clock $clock_layers
set_propagated_clock [all_clocks]
set reports $::env(STAGE_REPORT_DIR)
set delay_cell $::env(ECO_DELAY_CELL)

proc report_slack {report label} {
  set channel [open $report a]
  foreach corner {slow fast} {
    foreach {check side} {setup max hold min} {
      puts $channel [format "%-30s %-6s %-6s WNS %9.1f ps  TNS %11.1f ps" $label $corner $check \
        [sta::time_sta_ui [sta::worst_slack_scene [sta::find_corner $corner] $side]] \
        [sta::time_sta_ui [sta::total_negative_slack_scene_cmd [sta::find_corner $corner] $side]]]
    }
  }
  close $channel
}
file delete $reports/eco_slack.rpt

# TARGETS
# Each line: kind (endpoint or port), the pin's full name, the reason, and
# how far in ps the pin is short of its target.
proc target_rows {path} {
  set channel [open $path]
  set rows {}
  foreach line [split [read $channel] "\n"] {
    if {[string trim $line] eq "" || [string index $line 0] eq "#"} {
      continue
    }
    set fields [split $line "\t"]
    if {[llength $fields] != 4 || [lindex $fields 0] ni {endpoint port} || ![string is double -strict [lindex $fields 3]]} {
      error "eco: unreadable target line: $line"
    }
    lappend rows $fields
  }
  close $channel
  if {[llength $rows] == 0} {
    error "eco: the target list $path is empty"
  }
  return $rows
}

# A pin of the database by its full name, instance and pin split at the last
# slash
proc find_iterm {name} {
  set cut [string last / $name]
  set inst [[ord::get_db_block] findInst [string range $name 0 [expr {$cut - 1}]]]
  if {$inst eq "NULL"} {
    error "eco: no instance for $name"
  }
  set iterm [$inst findITerm [string range $name [expr {$cut + 1}] end]]
  if {$iterm eq "NULL"} {
    error "eco: no pin $name"
  }
  return $iterm
}

proc iterm_name {iterm} {
  return "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
}

proc sta_pin {iterm} {
  set pin [sta::find_pin [iterm_name $iterm]]
  if {$pin eq "NULL" || $pin eq ""} {
    error "eco: the timer has no pin [iterm_name $iterm]"
  }
  return $pin
}

source [file join [file dirname [file normalize [info script]]] pins.tcl]

# The fence that holds a point, or the nearest one; new cells join it, so
# that legalisation keeps them beside the loads that they serve.
proc fence_for {x y} {
  set best NULL
  set best_distance {}
  foreach region [[ord::get_db_block] getRegions] {
    foreach box [$region getBoundaries] {
      set distance [box_distance $x $y [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]]
      if {$best_distance eq {} || $distance < $best_distance} {
        set best [[ord::get_db_block] findGroup [$region getName]]
        set best_distance $distance
      }
    }
  }
  return $best
}

# START
define_process_corner -ext_model_index 0 X
extract_parasitics -for_timing -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
report_slack $reports/eco_slack.rpt "release, extracted"
set start_cells {}
foreach inst [$block getInsts] {
  if {![string match {FILLER*} [[$inst getMaster] getName]] && ![string match {DECAP*} [[$inst getMaster] getName]]} {
    lappend start_cells [list $inst [$inst getPlacementStatus] [$inst getLocation] [$inst getOrient]]
  }
}
remove_fillers
global_route -start_incremental

# INSERTION
# A lane output with one load in the top gets its cell ahead of that load,
# which delays the output's own paths only. An output that fans out into
# control logic would slow its setup-critical paths there too, so its cells
# go ahead of the top endpoints of its thin hold paths instead, one for each
# endpoint whose path from the output is within the output's shortfall of
# the thinnest one.
proc port_loads {iterm} {
  set loads {}
  foreach other [[$iterm getNet] getITerms] {
    if {[$other isInputSignal] && [[$other getInst] getName] ne [[$iterm getInst] getName]} {
      lappend loads $other
    }
  }
  if {[llength $loads] == 0} {
    error "eco: the net of [iterm_name $iterm] has no load in the top"
  }
  return $loads
}

proc port_endpoints {iterm short} {
  set paths [find_timing_paths -path_delay min -corner fast -through [sta_pin $iterm] \
    -group_path_count 1000 -endpoint_path_count 1]
  if {[llength $paths] == 0} {
    error "eco: no hold path from [iterm_name $iterm]"
  }
  set worst [get_property [lindex $paths 0] slack]
  set endpoints {}
  foreach path $paths {
    if {[get_property $path slack] <= $worst + $short} {
      lappend endpoints [find_iterm [get_full_name [get_property $path endpoint]]]
    }
  }
  return $endpoints
}

# SETUP AT SS BEFORE THE CELLS
# The ECO check holds setup at SS, in the top and through each port group of
# each lane copy, to within a few ps of the start. A cell that only adds
# margin above a pin's hold target is taken out again where it costs more.
# The groups are those of the port budgets.
set port_groups {
  {pix_ inputs} {pix_(valid|data|first|last|header|trailer)}
  pix_ready pix_ready
  {cand_ outputs} {cand_(valid|data)}
  cand_ready cand_ready
  {est_ outputs} {est_(valid|shift_x|shift_y)}
  rst_n rst_n
  {scan and test} {scan_en|test_mode|scan_in|scan_out}
}

proc group_slacks {} {
  set worst [dict create top [sta::time_sta_ui [sta::worst_slack_scene [sta::find_corner slow] max]]]
  foreach inst [[ord::get_db_block] getInsts] {
    if {![[$inst getMaster] isBlock]} {
      continue
    }
    foreach iterm [$inst getITerms] {
      if {[$iterm getSigType] ne "SIGNAL"} {
        continue
      }
      set port [regsub {\[\d+\]$} [[$iterm getMTerm] getName] {}]
      foreach {group pattern} $::port_groups {
        if {![regexp "^($pattern)\$" $port]} {
          continue
        }
        # in the constraints' unit, ps
        set slack [get_property [sta_pin $iterm] slack_max]
        if {![string is double -strict $slack] || $slack > 1e6} {
          continue
        }
        set key [list $group [$inst getName]]
        if {![dict exists $worst $key] || $slack < [dict get $worst $key]} {
          dict set worst $key $slack
        }
      }
    }
  }
  return $worst
}
set start_setup [group_slacks]
# The session times the top against the lane's views and the check times it
# flat, so the session keeps 2 ps of the check's allowance in hand.
set setup_loss [expr {$::env(ECO_SETUP_LOSS) - 2.0}]

set added {}
set changed_nets {}
set done {}
set chains [dict create]
foreach row [target_rows $::env(ECO_TARGETS)] {
  lassign $row kind name reason short
  set iterm [find_iterm $name]
  if {[$iterm getNet] eq "NULL"} {
    error "eco: $name is on no net"
  }
  if {$kind eq "endpoint"} {
    set endpoints [list $iterm]
  } elseif {[llength [port_loads $iterm]] == 1} {
    set endpoints [port_loads $iterm]
  } else {
    set endpoints [port_endpoints $iterm $short]
  }
  foreach endpoint $endpoints {
    set pin [iterm_name $endpoint]
    if {$pin in $done} {
      continue
    }
    lappend done $pin
    lassign [pins_centre [list $endpoint]] x y
    # One cell for each step of the cell's least delay in the shortfall. A
    # shortfall within the margin means that the pin meets its target.
    set cells [expr {max(1, int(ceil($short / $::env(ECO_CELL_DELAY))))}]
    set margin_only [expr {$short <= $::env(ECO_MARGIN)}]
    set chain {}
    for {set cell 0} {$cell < $cells} {incr cell} {
      insert_buffer -buffer_cell $delay_cell -load_pins [sta_pin $endpoint] \
        -location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]] \
        -buffer_name eco_hold_ -net_name eco_hold_net_
      # The new cell drives the endpoint now. The command may append a number
      # to the name that it is given.
      set inst NULL
      foreach other [[$endpoint getNet] getITerms] {
        if {[$other isOutputSignal]} {
          set inst [$other getInst]
        }
      }
      if {$inst eq "NULL" || [[$inst getMaster] getName] ne $delay_cell || ![string match eco_hold_* [$inst getName]]} {
        error "eco: no delay cell drives $pin"
      }
      set fence [fence_for $x $y]
      if {$fence ne "NULL"} {
        $fence addInst $inst
      }
      lappend added $inst
      lappend chain $inst
      foreach other [$inst getITerms] {
        if {[$other getSigType] eq "SIGNAL" && [$other getNet] ne "NULL"} {
          lappend changed_nets [[$other getNet] getName]
        }
      }
      puts [format "eco: %-12s %-44s %s" [$inst getName] $pin "$name: $reason"]
    }
    dict set chains [string map {\\ {}} $pin] [list $endpoint $margin_only $chain]
  }
}

# SETUP FLOOR
# Where a group has lost more than its allowance, the cells ahead of the
# endpoint of its worst path come out if they only add margin, and the
# endpoint goes back on its own net. A loss that a needed cell causes stays,
# and the check shows it.
proc remove_chain {pin} {
  lassign [dict get $::chains $pin] endpoint margin_only chain
  set source [[[lindex $chain 0] findITerm A] getNet]
  $endpoint disconnect
  $endpoint connect $source
  foreach inst $chain {
    set output [[$inst findITerm Y] getNet]
    set ::added [lsearch -all -inline -not -exact $::added $inst]
    puts [format "eco: %-12s %-44s removed, margin only" [$inst getName] $pin]
    odb::dbInst_destroy $inst
    if {[llength [$output getITerms]] == 0 && [llength [$output getBTerms]] == 0} {
      odb::dbNet_destroy $output
    }
  }
  dict unset ::chains $pin
}

proc worst_endpoint {group} {
  if {$group eq "top"} {
    set paths [find_timing_paths -path_delay max -corner slow -group_path_count 1]
  } else {
    lassign $group name inst
    set pattern [dict get $::port_groups $name]
    set pins {}
    foreach iterm [[[ord::get_db_block] findInst $inst] getITerms] {
      if {[$iterm getSigType] eq "SIGNAL" && [regexp "^($pattern)\$" [regsub {\[\d+\]$} [[$iterm getMTerm] getName] {}]]} {
        lappend pins [sta_pin $iterm]
      }
    }
    set paths [find_timing_paths -path_delay max -corner slow -through $pins -group_path_count 1]
  }
  if {[llength $paths] == 0} {
    return ""
  }
  return [string map {\\ {}} [get_full_name [get_property [lindex $paths 0] endpoint]]]
}

set kept_losses {}
while {1} {
  set removed 0
  set now_setup [group_slacks]
  dict for {group before} $start_setup {
    if {$group in $kept_losses || ![dict exists $now_setup $group]} {
      continue
    }
    set now [dict get $now_setup $group]
    if {$now >= $before - $setup_loss} {
      continue
    }
    set endpoint [worst_endpoint $group]
    if {[dict exists $chains $endpoint] && [lindex [dict get $chains $endpoint] 1]} {
      remove_chain $endpoint
      set removed 1
      break
    }
    puts [format "eco: setup through %s %.1f ps against %.1f ps at the start, worst path to %s, kept" \
      $group $now $before $endpoint]
    lappend kept_losses $group
  }
  if {!$removed} {
    break
  }
}
set channel [open $reports/eco_setup.rpt w]
set now_setup [group_slacks]
dict for {group before} $start_setup {
  puts $channel [format "%-32s start %8.1f ps  with the cells %8.1f ps" [join $group " of "] $before [dict get $now_setup $group]]
}
close $channel
set count [llength $added]
puts "eco: $count delay cells added"

# LEGALISATION
# The start's cells are locked, so only the new cells move.
foreach entry $start_cells {
  [lindex $entry 0] setPlacementStatus LOCKED
}
detailed_placement
foreach entry $start_cells {
  lassign $entry inst status location orient
  $inst setPlacementStatus $status
  if {[$inst getLocation] ne $location || [$inst getOrient] ne $orient} {
    error "eco: [$inst getName] of the start moved in legalisation"
  }
}
foreach inst $added {
  lassign [$inst getLocation] x y
  puts [format "eco: %-12s placed at %.3f %.3f" [$inst getName] [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]]
}
check_placement -verbose

# ROUTING
# The split nets lose their wires and are routed again with the new ones.
# A net of a removed cell is gone.
foreach name [lsort -unique $changed_nets] {
  set net [$block findNet $name]
  if {$net ne "NULL" && [$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
global_route -end_incremental -congestion_report_file $reports/eco_congestion.rpt
detailed_route -output_drc $reports/eco_drc.rpt -verbose 1
check_antennas -report_file $reports/eco_antennas.rpt

# FILL
filler_placement $fill_cells
connect_supplies
check_placement -verbose

write_stage
write_verilog -remove_cells [get_lib_cells -quiet {*/FILLER* */DECAP* */TAPCELL*}] [file rootname $::env(STAGE_OUTPUT)].v

# EXTRACTED TIMING
extract_parasitics -for_timing -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
report_slack $reports/eco_slack.rpt "eco, extracted"
report_checks -path_delay min -through [lmap inst $added {get_pins [$inst getName]/A}] -group_path_count 1000 \
  -endpoint_path_count 1 -corner fast -fields {slew cap} > $reports/eco_hold.rpt
