set_thread_count $::env(THREADS)

set build $::env(BUILD_DIR)
set reports $build/reports
set stage_start [clock seconds]

# VIEWS
proc read_lefs {} {
  read_lef $::env(TECH_LEF)
  foreach lef [concat $::env(CELL_LEFS) $::env(MACRO_LEFS)] {
    read_lef $lef
  }
}

proc read_libraries {} {
  foreach lib [concat $::env(LIBS_SLOW) $::env(MACRO_LIBS)] {
    read_liberty $lib
  }
}

# Both corners, for setup at the slow one and hold at both. The fakeram views
# are typical only and stand in at each corner.
proc read_corner_libraries {} {
  define_corners slow fast
  foreach lib [concat $::env(LIBS_SLOW) $::env(MACRO_LIBS)] {
    read_liberty -corner slow $lib
  }
  foreach lib [concat $::env(LIBS_FAST) $::env(MACRO_LIBS)] {
    read_liberty -corner fast $lib
  }
}

# CONSTRAINTS
# The lane's source latency is what the top delivers at its clock pin. It
# moves no path, since the port delays count from the registers' mean clock
# arrival, but the tools' results still shift with its value. The flow reads
# it as the fixed figure that the lane was closed with, so that a new figure
# from the top leaves the layout as it is; sign-off reads the set's own.
proc with_flow_source_latency {file} {
  set channel [open $file]
  set text [read $channel]
  close $channel
  if {[regexp -line {^[ \t]*set_clock_latency[ \t]+-source} $text]} {
    regsub -all -line {^([ \t]*set_clock_latency[ \t]+-source[ \t]+)[-0-9.]+} $text \
      "\\1$::env(FLOW_SOURCE_LATENCY)" text
  }
  set copy $::build/flow_[file tail $file]
  set channel [open $copy w]
  puts -nonewline $channel $text
  close $channel
  return $copy
}

# Object queries fail while the constraints are read, so a constraint that
# matches nothing stops the stage instead of leaving a warning.
proc read_constraints {file} {
  set file [with_flow_source_latency $file]
  set queries {get_ports get_pins get_cells get_nets get_clocks get_lib_cells}
  foreach query $queries {
    rename ::$query ::unchecked_$query
    proc ::$query {args} [string map [list QUERY $query] {
      set found [::unchecked_QUERY {*}$args]
      if {[llength $found] == 0} {
        error "constraint matches nothing: QUERY $args"
      }
      return $found
    }]
  }
  set failed [catch {read_sdc $file} message]
  foreach query $queries {
    rename ::$query {}
    rename ::unchecked_$query ::$query
  }
  if {$failed} {
    error $message
  }
}

# The flow reads a mode's constraints with scan_en left free, so that the scan
# paths and the registers behind clock gates held open are timed in either
# mode. scan_en is static within a mode, so no path starts at it.
proc read_flow_constraints {mode} {
  read_constraints $::env(SDC_[string toupper $mode])
  unset_case_analysis [get_ports scan_en]
  set_false_path -from [get_ports scan_en]
  if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
  }
}

# Hold repair may use the kit's delay cells, which are barred elsewhere with
# the other thin cells; they give a hold buffer's delay in fewer cells. Ends
# that meet the margin get no further padding, because the margin already
# covers the difference to sign-off.
set hold_buffers 0
proc repair_hold {args} {
  set before [llength [[ord::get_db_block] getInsts]]
  unset_dont_use $::env(HOLD_CELLS)
  repair_timing -hold -hold_margin $::env(HOLD_MARGIN) -hold_missed_only {*}$args
  set_dont_use $::env(HOLD_CELLS)
  incr ::hold_buffers [expr {[llength [[ord::get_db_block] getInsts]] - $before}]
}

# Checks and reports of each mode by its own constraints, as sign-off reads
# them. The functional mode comes last and stays loaded for the summary.
proc report_modes {stage} {
  foreach mode {shift func} {
    read_constraints $::env(SDC_[string toupper $mode])
    set_propagated_clock [all_clocks]
    {*}$::estimate_parasitics
    if {$mode eq "func"} {
      check_constraints $stage
    }
    set prefix $::reports/${stage}_$mode
    report_checks -path_delay max -group_path_count 20 -fields {slew cap fanout} -corner slow > ${prefix}_setup.rpt
    report_checks -path_delay min -group_path_count 20 -fields {slew cap fanout} -corner fast > ${prefix}_hold.rpt
    set channel [open ${prefix}_slack.rpt w]
    foreach corner {slow fast} {
      foreach {check side} {setup max hold min} {
        puts $channel [format "%-6s %-6s WNS %9.1f ps  TNS %11.1f ps" $corner $check \
          [sta::time_sta_ui [sta::worst_slack_scene [sta::find_corner $corner] $side]] \
          [sta::time_sta_ui [sta::total_negative_slack_scene_cmd [sta::find_corner $corner] $side]]]
      }
    }
    close $channel
  }
}

proc set_wire_estimates {} {
  source $::env(RC_TCL)
  set_dont_use $::env(DONT_USE)
}

proc write_stage {name} {
  write_db $::build/$name.odb
  write_def $::build/$name.def
}

# SUMMARY
# Cell counts leave out taps and endcaps; utilisation counts cells, taps and
# macros over the core.
proc write_summary {stage} {
  set block [ord::get_db_block]
  set cells 0
  set flops 0
  set slvt 0
  set taps 0
  set cell_area 0
  set macro_area 0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {[ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
    if {[$master isBlock]} {
      set macro_area [expr {$macro_area + $area}]
      continue
    }
    if {[$master getType] eq "CORE_SPACER" || [string match DECAP* [$master getName]] || [string match FILLER* [$master getName]]} {
      continue
    }
    if {[$master getType] in {CORE_WELLTAP ENDCAP ENDCAP_PRE ENDCAP_POST}} {
      incr taps
      set cell_area [expr {$cell_area + $area}]
      continue
    }
    incr cells
    set cell_area [expr {$cell_area + $area}]
    if {[string match SDFH* [$master getName]] || [string match DFF* [$master getName]]} {
      incr flops
    }
    if {[string match *_SL [$master getName]]} {
      incr slvt
    }
  }
  set core [$block getCoreArea]
  set core_area [expr {[ord::dbu_to_microns [$core dx]] * [ord::dbu_to_microns [$core dy]]}]
  set channel [open $::reports/${stage}_summary.rpt w]
  puts $channel [format "%-26s %s" stage $stage]
  puts $channel [format "%-26s %d" cells $cells]
  puts $channel [format "%-26s %d" flops $flops]
  puts $channel [format "%-26s %d" "taps and endcaps" $taps]
  puts $channel [format "%-26s %.1f %%" "SLVT share of cells" [expr {100.0 * $slvt / $cells}]]
  puts $channel [format "%-26s %.1f um2" "cell area with taps" $cell_area]
  puts $channel [format "%-26s %.1f um2" "macro area" $macro_area]
  puts $channel [format "%-26s %.1f um2" "core area" $core_area]
  puts $channel [format "%-26s %.1f %%" utilisation [expr {100.0 * ($cell_area + $macro_area) / $core_area}]]
  puts $channel [format "%-26s %.1f ps" "setup WNS" [sta::time_sta_ui [sta::worst_slack_cmd max]]]
  puts $channel [format "%-26s %.1f ps" "setup TNS" [sta::time_sta_ui [sta::total_negative_slack_cmd max]]]
  if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    puts $channel [format "%-26s %.1f ps" "hold WNS" [sta::time_sta_ui [sta::worst_slack_cmd min]]]
    puts $channel [format "%-26s %.1f ps" "hold TNS" [sta::time_sta_ui [sta::total_negative_slack_cmd min]]]
  }
  puts $channel [format "%-26s %d s" "stage run time" [expr {[clock seconds] - $::stage_start}]]
  close $channel
}
