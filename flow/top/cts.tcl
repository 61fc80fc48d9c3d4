source [file join [file dirname [info script]] load.tcl]

set_routing_layers -signal $signal_layers -clock $clock_layers
set_dont_use $dont_use_cells

# The tree runs on M5 to M7, whose resistance is about a third of the
# platform's estimate for clock wires.
set_wire_rc -clock -layer M5

# The lanes' lead before the tree was only an estimate. The tree builder
# takes each lane's insertion delay from the clock tree paths of its view.
set lane_clock_pins [get_pins -of_objects [get_cells -filter "ref_name == $lane_master"] -filter "name == clk"]
unset_clock_latency $lane_clock_pins

# FENCES
# The fences have placed the units' registers and logic. They are dropped
# before the tree, because the legaliser keeps every cell outside a group out
# of them, and the tree's cells and the repair's must stand beside their loads.
foreach group [$block getGroups] {
  odb::dbGroup_destroy $group
}
foreach region [$block getRegions] {
  odb::dbRegion_destroy $region
}

# CLOCK TREES
# One tree for clk, over the top's registers and the four lane clock pins,
# and one for axi_clk over the AXI4-Lite slave.
clock_tree_synthesis -root_buf $cts_root_buffer -buf_list $cts_buffers \
  -sink_clustering_size $cts_cluster_size -sink_clustering_max_diameter $cts_cluster_diameter -max_skew $cts_max_skew

# GATED BRANCHES
# A clock gate with few registers can be left without a buffer of its own,
# which sign-off counts as a clock with no tree.
set gate_buffers 0
foreach inst [$block getInsts] {
  if {![string match ICG* [[$inst getMaster] getName]]} {
    continue
  }
  set gclk [$inst findITerm GCLK]
  set net [$gclk getNet]
  set buffered 0
  foreach load [$net getITerms] {
    if {$load ne $gclk && [string match BUF* [[[$load getInst] getMaster] getName]]} {
      set buffered 1
    }
  }
  if {!$buffered} {
    set name [string map {. _ [ _ ] _ $ _ \\ _ / _} [$inst getName]]
    insert_buffer -net [$net getName] -buffer_cell $cts_gate_buffer \
      -buffer_name ${name}_clock_buffer -net_name ${name}_clock_net
    incr gate_buffers
  }
}
puts "clock gates given a buffer: $gate_buffers"

# CONSTRAINTS WITH THE TREE
# Port delays now count from the register whose clock arrives nearest the
# mean, which the constraints pick when they are read. The parasitics are
# estimated first, because a register picked on clock arrivals without wires
# arrived 30 ps ahead of the mean once they were there, and every ingress
# path took hold buffers that it did not need.
proc read_mode {sdc} {
  set ::clock_tree_built 1
  set_propagated_clock [all_clocks]
  estimate_parasitics -placement
  read_sdc $sdc
  free_scan_enable
  set_propagated_clock [all_clocks]
  estimate_parasitics -placement
}
read_mode $::env(TOP_SDC)

# AXI CLOCK BALANCE
# axi_clk is a port of its own, so its tree is built apart and comes out
# shorter than the core tree. Delay buffers at its root bring its mean
# arrival at the slave's registers to the core clock's mean arrival at the
# top's registers, so that the handshake between them sees no skew.
proc clock_arrival {pin corner} {
  with_output_to_variable text [list report_arrival -scene $corner -digits 3 $pin]
  if {[regexp {\((?:axi_)?clk \^\) r ([-0-9.]+):([-0-9.]+)} $text -> early late]} {
    return [expr {($early + $late) / 2.0}]
  }
  error "no clock arrival at [get_full_name $pin]"
}

proc register_clock_pins {clock} {
  set pins {}
  foreach cell [all_registers -clock $clock -edge_triggered] {
    if {[get_property $cell ref_name] eq $::lane_master} {
      continue
    }
    foreach pin [get_pins -quiet [get_full_name $cell]/CLK] {
      lappend pins $pin
    }
  }
  return $pins
}

proc mean_arrival {pins corner} {
  set total 0.0
  foreach pin $pins {
    set total [expr {$total + [clock_arrival $pin $corner]}]
  }
  return [expr {$total / [llength $pins]}]
}

set core_pins [register_clock_pins clk]
set axi_pins [register_clock_pins axi_clk]
set axi_lag [expr {[mean_arrival $core_pins slow] - [mean_arrival $axi_pins slow]}]
puts [format "axi_clk arrives %.1f ps before clk at the top's registers" $axi_lag]

set delay_stages 0
while {$axi_lag > $axi_balance_tolerance && $delay_stages < 40} {
  incr delay_stages
  set root_net [get_full_name [get_nets -of_objects [get_ports axi_clk]]]
  insert_buffer -net $root_net -buffer_cell $axi_delay_buffer \
    -buffer_name axi_clk_delay_$delay_stages -net_name axi_clk_delay_net_$delay_stages
  estimate_parasitics -placement
  set axi_lag [expr {[mean_arrival $core_pins slow] - [mean_arrival $axi_pins slow]}]
}
puts [format "axi_clk delay stages %d, left %.1f ps" $delay_stages $axi_lag]

# LANE CLOCK PINS
# Where the grade holds the lane clock pins to a latency, each pin's branch
# takes delay buffers in front of the pin while its arrival at the slow
# corner is short of the figure less the offset by which the estimate reads
# below the extracted arrival. Each stage takes the candidate cell that
# brings the arrival nearest that goal.
set lane_pin_stages 0
if {[info exists lane_pin_latency]} {
  set lane_pin_goal [expr {$lane_pin_latency - $lane_pin_estimate_offset}]
  foreach pin [get_pins $lane_clock_pins] {
    set lane [get_full_name [get_cells -of_objects $pin]]
    set stages 0
    while {[clock_arrival $pin slow] < $lane_pin_goal - $lane_pin_tolerance && $stages < $lane_pin_max_stages} {
      incr stages
      set buffer ${lane}_clock_delay_$stages
      insert_buffer -load_pins [get_full_name $pin] -buffer_cell [lindex $lane_pin_delay_buffers 0] \
        -buffer_name $buffer -net_name ${lane}_clock_delay_net_$stages
      set buffer [get_full_name [get_cells -of_objects [get_pins -of_objects [get_nets -of_objects $pin] -filter "direction == output"]]]
      set best ""
      foreach cell $lane_pin_delay_buffers {
        replace_cell $buffer $cell
        estimate_parasitics -placement
        set miss [expr {abs([clock_arrival $pin slow] - $lane_pin_goal)}]
        if {$best eq "" || $miss < $best_miss} {
          set best $cell
          set best_miss $miss
        }
      }
      replace_cell $buffer $best
      estimate_parasitics -placement
    }
    incr lane_pin_stages $stages
    puts [format "%s clock pin: %d delay stages, %.1f ps at the slow corner against %.1f ps" \
      [get_full_name $pin] $stages [clock_arrival $pin slow] $lane_pin_goal]
  }
}
detailed_placement

# TIMING REPAIR
# Setup and hold in the functional mode. The shift mode's hold follows in a
# session of its own, because constraints read later do not clear those of
# the other mode.
set cells_before [llength [$block getInsts]]
read_mode $::env(TOP_SDC)
repair_design -case_ports -slew_margin $slew_margin
repair_timing -setup -setup_margin $setup_margin
repair_timing -hold -hold_margin $hold_margin -setup_margin $setup_margin
repair_timing -setup -setup_margin $setup_margin
set repair_cells [expr {[llength [$block getInsts]] - $cells_before}]
puts "cells added by repair: $repair_cells"

# LEGALISATION
connect_supplies
detailed_placement
optimize_mirroring
check_placement -verbose

# REPORTS
# Insertion delay and skew over the top's registers and the lanes' registers,
# whose spread behind each lane clock pin is taken from the view's clock tree
# paths.
proc lane_tree_range {lib} {
  set text [read [set channel [open $lib]]]
  close $channel
  set range {}
  foreach kind {min max} {
    set pattern [format {%s_clock_tree_path;\s*cell_rise\(\w+\)\s*\{\s*values\("([-0-9.]+)} $kind]
    if {![regexp $pattern $text -> value]} {
      error "no $kind clock tree path in $lib"
    }
    lappend range $value
  }
  return $range
}

proc report_insertion {report} {
  set channel [open $report w]
  set lane_libs [dict create slow [lindex $::env(TOP_LIB_FILES) end] fast [lindex $::env(TOP_FAST_LIB_FILES) end]]
  foreach corner {slow fast} {
    lassign [lane_tree_range [dict get $lane_libs $corner]] lane_min lane_max
    set arrivals {}
    foreach pin [register_clock_pins clk] {
      lappend arrivals [clock_arrival $pin $corner]
    }
    set arrivals [lsort -real $arrivals]
    set top_min [lindex $arrivals 0]
    set top_max [lindex $arrivals end]
    set top_mean [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]
    puts $channel [format "%-6s top registers (clk)     %5d  min %6.1f  mean %6.1f  max %6.1f ps" \
      $corner [llength $arrivals] $top_min $top_mean $top_max]
    set all_min $top_min
    set all_max $top_max
    foreach pin [get_pins $::lane_clock_pins] {
      set pin_arrival [clock_arrival $pin $corner]
      set low [expr {$pin_arrival + $lane_min}]
      set high [expr {$pin_arrival + $lane_max}]
      puts $channel [format "%-6s %-24s pin %6.1f  registers %6.1f to %6.1f ps" $corner [get_full_name $pin] $pin_arrival $low $high]
      set all_min [expr {min($all_min, $low)}]
      set all_max [expr {max($all_max, $high)}]
    }
    set axi {}
    foreach pin [register_clock_pins axi_clk] {
      lappend axi [clock_arrival $pin $corner]
    }
    set axi [lsort -real $axi]
    puts $channel [format "%-6s top registers (axi_clk) %5d  min %6.1f  mean %6.1f  max %6.1f ps" \
      $corner [llength $axi] [lindex $axi 0] [expr {[tcl::mathop::+ {*}$axi] / [llength $axi]}] [lindex $axi end]]
    puts $channel [format "%-6s clk insertion at most %6.1f ps, skew %6.1f ps over the top and lane registers" \
      $corner $all_max [expr {$all_max - $all_min}]]
  }
  close $channel
}

set reports $::env(STAGE_REPORT_DIR)
report_insertion $reports/4_cts_insertion.rpt
report_checks -path_delay max -group_path_count 10 -fields {slew cap fanout} -corner slow > $reports/4_cts_setup.rpt
report_checks -path_delay min -group_path_count 10 -fields {slew cap fanout} -corner fast > $reports/4_cts_hold.rpt
set channel [open $reports/4_cts_slack.rpt w]
foreach corner {slow fast} {
  foreach {check side} {setup max hold min} {
    puts $channel [format "%-6s %-6s WNS %9.1f ps  TNS %11.1f ps" $corner $check \
      [sta::time_sta_ui [sta::worst_slack_scene [sta::find_corner $corner] $side]] \
      [sta::time_sta_ui [sta::total_negative_slack_scene_cmd [sta::find_corner $corner] $side]]]
  }
}
puts $channel "axi_clk delay stages $delay_stages"
puts $channel "lane clock pin delay stages $lane_pin_stages"
puts $channel "clock gates given a buffer $gate_buffers"
puts $channel "cells added by repair $repair_cells"
close $channel
exec cat $reports/4_cts_insertion.rpt $reports/4_cts_slack.rpt >@ stdout

write_stage
