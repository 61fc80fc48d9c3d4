source flow/common.tcl

# SETTINGS
set check_name "hold margin"
source checks/session.tcl

set context [setting HOLD_MARGIN_CONTEXT]
if {$context ni {lane flat}} {
  error "hold margin: context '$context' is neither lane nor flat"
}
set mode [setting HOLD_MARGIN_MODE]
set table [setting HOLD_MARGIN_TABLE]
set sdc [input_file [setting HOLD_MARGIN_SDC]]
set lane_netlist [input_file [setting HOLD_MARGIN_LANE_NETLIST]]
set lane_spef [input_file [setting HOLD_MARGIN_LANE_SPEF]]
if {$context eq "flat"} {
  set top_netlist [input_file [setting HOLD_MARGIN_TOP_NETLIST]]
  set top_spef [input_file [setting HOLD_MARGIN_TOP_SPEF]]
}
set lef_files [lmap lef [setting HOLD_MARGIN_LEF_FILES] {input_file $lef}]
set lib_files [lmap lib [setting HOLD_MARGIN_LIB_FILES] {input_file $lib}]
set session_start [clock milliseconds]

proc elapsed {step} {
  puts [format "hold margin: %s after %.1f s" $step [expr {([clock milliseconds] - $::session_start) / 1000.0}]]
}

# LIBRARIES AND NETLISTS
# One corner only, the fast one. With a second corner loaded the clock
# latencies that the constraints compute would mix the two.
foreach lef $lef_files {
  read_lef $lef
}
foreach lib $lib_files {
  read_liberty $lib
}
read_verilog $lane_netlist
if {$context eq "lane"} {
  link_design rdr_lane
  set lanes {""}
} else {
  read_verilog $top_netlist
  link_design -hier calcite_rdr
  set lanes [lane_instances $top_netlist]
}

# PARASITICS
if {$context eq "lane"} {
  read_spef $lane_spef
} else {
  read_spef $top_spef
  foreach lane $lanes {
    read_spef -path $lane $lane_spef
  }
}
elapsed "design read"

# CONSTRAINTS
set ::clock_tree_built 1
read_constraints $sdc
set_propagated_clock [all_clocks]

# The top's constraints leave out the SRAM derates, which the lane's own set
# gives, so flat timing adds them as the lane has them.
if {$context eq "flat"} {
  set macros [get_lib_cells -quiet {*/fakeram_256x128 */fakeram_256x64 */fakeram7_64x28}]
  if {[llength $macros] != 3} {
    error "hold margin: the three SRAM macro views are not all loaded"
  }
  set_timing_derate -cell_delay -early 0.90 $macros
  set_timing_derate -cell_delay -late 1.10 $macros
  set_timing_derate -cell_check -early 1.10 $macros
  set_timing_derate -cell_check -late 1.10 $macros
}

# ENDPOINTS OF THE LANE
# Each endpoint is named as inside the lane, with the copy that holds it. The
# flat table adds each lane output, whose paths end in the top, under the
# output's name.
proc endpoint_kind {pin} {
  if {[string first / [get_full_name $pin]] < 0} {
    return port
  }
  set reference [get_property [get_cells -of_objects $pin] ref_name]
  switch -glob $reference {
    fakeram* { return sram }
    ICG* { return clock_gate }
    SDF* - DFF* { return flop }
  }
  return other
}

proc finite_value {value} {
  if {$value eq "" || ![string is double -strict $value] || abs($value) > 1e20} {
    return ""
  }
  return $value
}

proc slack_text {value} {
  if {$value eq ""} {
    return "-"
  }
  return [format %.2f $value]
}

# The spare flip-flops' open outputs count as endpoints in the flat session
# only; with their clocks tied low they have no hold path in either.
set endpoints {}
foreach pin [sta::endpoints] {
  set name [get_full_name $pin]
  if {[regexp {(^|/)spare_\d+_[^/]*/QN$} $name]} {
    continue
  }
  if {$context eq "lane"} {
    if {[string first / $name] < 0 && [get_property $pin direction] eq "input"} {
      continue
    }
    lappend endpoints [list "" $name $pin [endpoint_kind $pin]]
    continue
  }
  foreach lane $lanes {
    if {[string match "$lane/*" $name]} {
      lappend endpoints [list $lane [string range $name [string length $lane/] end] $pin [endpoint_kind $pin]]
      break
    }
  }
}
if {$context eq "flat"} {
  foreach lane $lanes {
    foreach pin [get_pins $lane/*] {
      # The pattern also meets the open outputs of leaf cells (the spare
      # flip-flops), which are no ports of the lane.
      set port [string range [get_full_name $pin] [string length $lane/] end]
      if {[get_property $pin direction] eq "output" && [string first / $port] < 0} {
        lappend endpoints [list $lane $port $pin port]
      }
    }
  }
}
if {[llength $endpoints] == 0} {
  error "hold margin: no endpoints found in the lane"
}

# ALL PATHS
foreach entry $endpoints {
  set pin [lindex $entry 2]
  set all_paths([get_full_name $pin]) [slack_text [finite_value [get_property $pin slack_min]]]
}
elapsed "slack over all paths"

# PATHS INSIDE THE LANE
# Paths that cross a lane port are cut from the hold checks, so each
# endpoint's slack counts only paths that start and end inside the lane. The
# clock pin stays, since it carries the clock paths.
set boundaries {}
if {$context eq "lane"} {
  set boundaries [all_inputs -no_clocks]
  set_false_path -hold -from $boundaries
  set_false_path -hold -to [all_outputs]
} else {
  foreach lane $lanes {
    set inputs {}
    foreach pin [get_pins $lane/*] {
      if {[get_property $pin direction] eq "input" && [llength [get_property $pin clocks]] == 0} {
        lappend inputs $pin
      }
    }
    set_false_path -hold -through $inputs
    lappend boundaries {*}$inputs
  }
}

set inside_rows 0
foreach entry $endpoints {
  lassign $entry lane name pin kind
  set full_name [get_full_name $pin]
  if {$kind eq "port"} {
    set inside "-"
  } else {
    set inside [slack_text [finite_value [get_property $pin slack_min]]]
    incr inside_rows
  }
  lappend rows [list [expr {$lane eq "" ? "rdr_lane" : $lane}] $name $kind $all_paths($full_name) $inside]
}
elapsed "slack over paths inside the lane"

# The thinnest paths left must start inside the lane that they end in, or
# the cut above missed a boundary.
set crossing 0
set examined 0
foreach path_end [find_timing_paths -path_delay min -group_path_count 500 -endpoint_path_count 1] {
  set end_name [get_full_name [get_property $path_end endpoint]]
  set start_name [get_full_name [get_property $path_end startpoint]]
  foreach lane $lanes {
    if {$lane eq "" || [string match "$lane/*" $end_name]} {
      incr examined
      if {($lane eq "" && [string first / $start_name] < 0) || ($lane ne "" && ![string match "$lane/*" $start_name])} {
        incr crossing
        puts "hold margin: path from $start_name to $end_name crosses the lane boundary"
      }
      break
    }
  }
}
if {$examined == 0 || $crossing > 0} {
  error "hold margin: $crossing of the $examined thinnest hold paths inside the lane cross its boundary"
}

# TABLE
file mkdir [file dirname $table]
set channel [open $table.new w]
puts $channel [join {instance endpoint kind hold_slack_ps hold_slack_inside_ps} \t]
foreach row [lsort -index 1 [lsort -index 0 $rows]] {
  puts $channel [join $row \t]
}
close $channel
file rename -force $table.new $table
puts [format "hold margin: %s %s at the fast corner with %s, %d endpoints in %d lane copies, %d with paths inside, %.1f s" \
  $context $mode $sdc [llength $rows] [llength $lanes] $inside_rows [expr {([clock milliseconds] - $::session_start) / 1000.0}]]
