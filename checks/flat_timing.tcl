# SETTINGS
set check_name "flat timing"
source checks/session.tcl

set corner [setting FLAT_CORNER]
set report_dir [setting FLAT_REPORT_DIR]
set top_netlist [input_file [setting FLAT_TOP_NETLIST]]
set lane_netlist [input_file [setting FLAT_LANE_NETLIST]]
set lane_spef [input_file [setting FLAT_LANE_SPEF]]
set sdc [input_file [setting FLAT_SDC]]
set top_spef [setting FLAT_TOP_SPEF]
if {$top_spef ne "none"} {
  input_file $top_spef
}
set insertion_limit [setting FLAT_INSERTION_LIMIT]
set skew_limit [setting FLAT_SKEW_LIMIT]
foreach limit [list $insertion_limit $skew_limit] {
  if {![string is double -strict $limit]} {
    error "flat timing: limit '$limit' is not a number"
  }
}
# A grade that holds the lane clock pins to the lane set's source latency
# names it, with the window allowed at the slow corner (ps).
set pin_latency ""
if {[info exists ::env(FLAT_LANE_PIN_LATENCY)] && $::env(FLAT_LANE_PIN_LATENCY) ne ""} {
  set pin_latency [setting FLAT_LANE_PIN_LATENCY]
  set pin_window [setting FLAT_LANE_PIN_WINDOW]
  foreach limit [list $pin_latency $pin_window] {
    if {![string is double -strict $limit]} {
      error "flat timing: lane pin latency '$limit' is not a number"
    }
  }
}
set_thread_count [setting THREADS]
file mkdir $report_dir

# LIBRARIES AND NETLISTS
# The lane is read as its routed netlist, so each copy is a module of the top
# and not a Liberty cell. The hierarchy is kept for the lanes' parasitics.
foreach lef [setting FLAT_LEF_FILES] {
  read_lef [input_file $lef]
}
foreach lib [setting FLAT_LIB_FILES] {
  read_liberty [input_file $lib]
}
read_verilog $lane_netlist
read_verilog $top_netlist
link_design -hier calcite_rdr

set lanes [lane_instances $top_netlist]

# PARASITICS
if {$top_spef ne "none"} {
  read_spef $top_spef
}
foreach lane $lanes {
  read_spef -path $lane $lane_spef
}

# CONSTRAINTS
# The port budgets count from the mean clock arrival, over the registers of
# the top and of all four lanes.
set ::clock_tree_built 1
read_sdc $sdc
set_propagated_clock [all_clocks]
if {[llength [get_clocks -quiet clk]] != 1} {
  error "flat timing: the constraints define no clock clk"
}

# The SRAM macros have a typical view only, so their delays and checks take
# twice the derate of the cells, as in the lane's own constraints.
set macros [get_lib_cells -quiet {*/fakeram_256x128 */fakeram_256x64 */fakeram7_64x28}]
if {[llength $macros] != 3} {
  error "flat timing: the three SRAM macro views are not all loaded"
}
set_timing_derate -cell_delay -early 0.90 $macros
set_timing_derate -cell_delay -late 1.10 $macros
set_timing_derate -cell_check -early 1.10 $macros
set_timing_derate -cell_check -late 1.10 $macros

# ANNOTATION
set annotation_report $report_dir/flat_${corner}_annotation.rpt
report_parasitic_annotation -report_unannotated > $annotation_report
set annotation [read [set channel [open $annotation_report]]]
close $channel
if {![regexp {Found (\d+) unannotated drivers} $annotation -> unannotated]
    || ![regexp {Found (\d+) partially unannotated drivers} $annotation -> partial]} {
  error "flat timing: unreadable annotation report $annotation_report"
}

# RESULTS
set results {}
set failures 0

proc figure {name value} {
  lappend ::results [format "%-34s %s" $name $value]
}

proc verdict {passed text} {
  if {$passed} {
    lappend ::results "PASS  $text"
  } else {
    lappend ::results "FAIL  $text"
    incr ::failures
  }
}

proc slack_text {value} {
  if {$value eq ""} {
    return "-"
  }
  return [format %.1f $value]
}

proc finite_value {value} {
  if {$value eq "" || ![string is double -strict $value] || abs($value) > 1e20} {
    return ""
  }
  return $value
}

figure corner $corner
figure top_netlist $top_netlist
figure top_parasitics $top_spef
figure lane_parasitics $lane_spef
figure unannotated_drivers $unannotated
figure partially_unannotated_drivers $partial
verdict [expr {$top_spef ne "none"}] "top parasitics read"

# ENDPOINT SLACK BY INSTANCE
# Each timed endpoint counts for the lane copy that holds it, or for the top.
set contexts [concat top $lanes]
foreach context $contexts {
  set worst(setup,$context) ""
  set worst(hold,$context) ""
  set endpoint_count($context) 0
  set unconstrained($context) 0
  set unconstrained_pins($context) {}
}
# Input ports that drive nothing (unused address and data bits) end no path
# and are left out. So are gate inputs whose every arc is disabled by a
# constant of the mode's case analysis (the lane's reset bypass with
# test_mode low): they end paths only because the constant blocks them.
proc blocked_by_constant {pin} {
  set vertex [lindex [$pin vertices] 0]
  if {$vertex eq ""} {
    return 0
  }
  set edges [$vertex out_edge_iterator]
  set count 0
  set blocked 0
  while {[$edges has_next]} {
    set edge [$edges next]
    incr count
    if {[$edge is_disabled_constant]} {
      incr blocked
    }
  }
  $edges finish
  expr {$count > 0 && $blocked == $count}
}

foreach context $contexts {
  set blocked_endpoints($context) 0
}
# The top's own endpoints, each with its slack, for an ECO that mends the
# thinnest of them.
set endpoint_table $report_dir/flat_${corner}_top_endpoints.tsv
set endpoint_channel [open $endpoint_table w]
puts $endpoint_channel "endpoint\tsetup_slack_ps\thold_slack_ps"
# A cell output on no net, such as a full adder's unused sum, ends in the
# timer's list of endpoints although it captures nothing. It is counted apart.
set open_outputs 0
foreach pin [sta::endpoints] {
  set name [get_full_name $pin]
  if {[string first / $name] < 0 && [get_property $pin direction] eq "input"} {
    continue
  }
  if {[string first / $name] >= 0 && [get_property $pin direction] eq "output" && [llength [get_nets -quiet -of_objects $pin]] == 0} {
    incr open_outputs
    continue
  }
  set context top
  foreach lane $lanes {
    if {[string match "$lane/*" $name]} {
      set context $lane
      break
    }
  }
  incr endpoint_count($context)
  foreach {check property} {setup slack_max hold slack_min} {
    set slack [finite_value [get_property $pin $property]]
    if {$check eq "setup" && $slack eq ""} {
      if {[blocked_by_constant $pin]} {
        incr blocked_endpoints($context)
        break
      }
      incr unconstrained($context)
      lappend unconstrained_pins($context) $name
    }
    if {$slack ne "" && ($worst($check,$context) eq "" || $slack < $worst($check,$context))} {
      set worst($check,$context) $slack
      set worst_pin($check,$context) $name
    }
  }
  if {$context eq "top"} {
    puts $endpoint_channel "$name\t[slack_text [finite_value [get_property $pin slack_max]]]\t[slack_text [finite_value [get_property $pin slack_min]]]"
  }
}
close $endpoint_channel
figure "cell outputs on no net" $open_outputs
# An endpoint that no clock or exception constrains would pass unseen.
foreach context $contexts {
  figure "endpoints $context" $endpoint_count($context)
  figure "endpoints blocked by constants $context" $blocked_endpoints($context)
  set text "every endpoint in $context is constrained ($unconstrained($context) of $endpoint_count($context) are not"
  if {$unconstrained($context) > 0} {
    append text ", such as [join [lrange $unconstrained_pins($context) 0 2] {, }]"
  }
  verdict [expr {$endpoint_count($context) > 0 && $unconstrained($context) == 0}] "$text)"
}
foreach check {setup hold} {
  foreach context $contexts {
    set slack $worst($check,$context)
    if {$slack eq ""} {
      figure "${check}_slack_ps $context" -
    } else {
      figure "${check}_slack_ps $context" "[slack_text $slack]  $worst_pin($check,$context)"
    }
    verdict [expr {$slack ne "" && $slack >= 0}] "$check slack at $corner, endpoints in $context: [slack_text $slack] ps (at least 0)"
  }
}

# The instances together must hold the worst slack of the whole design, so
# that no endpoint was left out.
foreach {check flag} {setup -max hold -min} {
  set overall [finite_value [sta::worst_slack $flag]]
  set worst_of_contexts ""
  foreach context $contexts {
    set slack $worst($check,$context)
    if {$slack ne "" && ($worst_of_contexts eq "" || $slack < $worst_of_contexts)} {
      set worst_of_contexts $slack
    }
  }
  verdict [expr {$overall ne "" && $worst_of_contexts ne "" && abs($overall - $worst_of_contexts) < 0.05}] \
    "worst $check slack at $corner over all instances: [slack_text $worst_of_contexts] ps, as the design's [slack_text $overall] ps"
}

# SLACK THROUGH EACH LANE PORT
# Paths through a port of a lane copy pass its hierarchical pin. A port that
# no timed data path crosses (held by case analysis, or the clock, whose pin
# every path inside the lane passes) has no slack.
set port_table $report_dir/flat_${corner}_ports.tsv
set channel [open $port_table w]
puts $channel "instance\tport\tdirection\tsetup_slack_ps\thold_slack_ps"
set port_rows 0
foreach lane $lanes {
  foreach pin [lsort -dictionary -command {apply {{a b} {string compare -nocase [get_full_name $a] [get_full_name $b]}}} [get_pins $lane/*]] {
    set port [string range [get_full_name $pin] [string length $lane/] end]
    if {[llength [get_property $pin clocks]] > 0} {
      puts $channel "$lane\t$port\tclock\t-\t-"
    } else {
      set setup [slack_text [finite_value [get_property $pin slack_max]]]
      set hold [slack_text [finite_value [get_property $pin slack_min]]]
      puts $channel "$lane\t$port\t[get_property $pin direction]\t$setup\t$hold"
    }
    incr port_rows
  }
}
close $channel
figure port_rows $port_rows
verdict [expr {$port_rows > 0}] "lane port slack table written ($port_rows rows)"

# PORT TIMES FOR THE LANE BUDGETS
# The lane's constraints count port delays from the mean clock arrival at its
# own registers, midway between early and late. Here each copy's mean is
# taken over its registers, SRAMs aside, and each port's times are written
# against it: the latest and earliest input arrivals, and the setup and hold
# required times of the outputs. An input's late arrival is read at the
# lane's own loads and its early one at the top's driver, an output's required
# times at the lane's driver, so that the wire on either side counts against
# the lane.
proc path_time {pin side property {edges {rise fall}}} {
  set vertex [lindex [$pin vertices] 0]
  if {$vertex eq ""} {
    return ""
  }
  if {$property eq "arrival"} {
    set values {}
    foreach edge $edges {
      set path [sta::vertex_worst_arrival_path_rf $vertex $edge $side]
      if {$path ne "NULL" && $path ne ""} {
        set value [finite_value [get_property $path arrival]]
        if {$value ne ""} {
          lappend values $value
        }
      }
    }
    if {[llength $values] == 0} {
      return ""
    }
    return [tcl::mathfunc::$side {*}$values]
  }
  set path [sta::vertex_worst_slack_path $vertex $side]
  if {$path eq "NULL" || $path eq ""} {
    return ""
  }
  return [finite_value [get_property $path required]]
}

proc extreme {side values} {
  set values [lsearch -all -inline -not -exact $values ""]
  if {[llength $values] == 0} {
    return ""
  }
  return [tcl::mathfunc::$side {*}$values]
}

set mean_arrival_figures {}
foreach lane $lanes {
  set midpoints {}
  foreach pin [all_registers -edge_triggered -clock_pins] {
    if {![string match "$lane/*" [get_full_name $pin]]
        || [string match fakeram* [get_property [get_cells -of_objects $pin] ref_name]]} {
      continue
    }
    set vertex [lindex [$pin vertices] 0]
    set early [sta::vertex_worst_arrival_path_rf $vertex rise min]
    set late [sta::vertex_worst_arrival_path_rf $vertex rise max]
    if {$early in {NULL ""} || $late in {NULL ""}} {
      continue
    }
    set early [finite_value [get_property $early arrival]]
    set late [finite_value [get_property $late arrival]]
    if {$early ne "" && $late ne ""} {
      lappend midpoints [expr {($early + $late) / 2.0}]
    }
  }
  if {[llength $midpoints] == 0} {
    set mean_arrival($lane) ""
    verdict 0 "mean clock arrival at the registers of $lane"
    continue
  }
  set mean_arrival($lane) [expr {[tcl::mathop::+ {*}$midpoints] / [llength $midpoints]}]
  figure "lane_mean_clock_arrival_ps $lane" [format "%.1f (%d registers)" $mean_arrival($lane) [llength $midpoints]]
}

set times_table $report_dir/flat_${corner}_port_times.tsv
set channel [open $times_table w]
puts $channel [join {instance port direction mean_clock_ps arrival_max_ps arrival_min_ps required_max_ps required_min_ps} \t]
set times_rows 0
foreach lane $lanes {
  foreach pin [get_pins $lane/*] {
    set port [string range [get_full_name $pin] [string length $lane/] end]
    set direction [get_property $pin direction]
    set inner {}
    set outer {}
    set connected [$pin connected_pin_iterator]
    while {[$connected has_next]} {
      set leaf [$connected next]
      if {[get_property $leaf is_hierarchical]} {
        continue
      }
      if {[string match "$lane/*" [get_full_name $leaf]]} {
        lappend inner $leaf
      } else {
        lappend outer $leaf
      }
    }
    $connected finish
    set loads [lmap leaf $inner {expr {[get_property $leaf direction] eq "input" ? $leaf : [continue]}}]
    set drivers [lmap leaf [expr {$direction eq "input" ? $outer : $inner}] \
      {expr {[get_property $leaf direction] eq "output" ? $leaf : [continue]}}]
    set values [list [slack_text $mean_arrival($lane)]]
    if {[llength [get_property $pin clocks]] > 0} {
      set direction clock
      lappend values [slack_text [extreme max [lmap leaf $loads {path_time $leaf max arrival rise}]]] \
        [slack_text [extreme min [lmap leaf $loads {path_time $leaf min arrival rise}]]] - -
    } elseif {$direction eq "input"} {
      lappend values [slack_text [extreme max [lmap leaf $loads {path_time $leaf max arrival}]]] \
        [slack_text [extreme min [lmap leaf $drivers {path_time $leaf min arrival}]]] - -
    } else {
      lappend values - - [slack_text [extreme min [lmap leaf $drivers {path_time $leaf max required}]]] \
        [slack_text [extreme max [lmap leaf $drivers {path_time $leaf min required}]]]
    }
    puts $channel [join [concat [list $lane $port $direction] $values] \t]
    incr times_rows
  }
}
close $channel
verdict [expr {$times_rows == $port_rows}] "lane port times written ($times_rows rows)"

# CLOCK INSERTION AND SKEW
# Arrivals are the late rising arrivals of clk at each clock pin, from the clk
# port, so that the spread holds no derate difference. Clock gates are left
# out, because they sit ahead of the registers that they clock. A register
# that no clock reaches fails the check, since its arrival is unknown.
proc late_arrival {pin} {
  set path [sta::vertex_worst_arrival_path_rf [lindex [$pin vertices] 0] rise max]
  if {$path eq "NULL" || $path eq ""} {
    return ""
  }
  return [finite_value [get_property $path arrival]]
}

# The SRAM macros count as registers or not by their views, so their clock
# pins are added by name and counted once.
set clock_pins [all_registers -edge_triggered -clock_pins]
foreach cell [get_cells -quiet -hierarchical -filter "ref_name =~ fakeram*" *] {
  lappend clock_pins [get_pins [get_full_name $cell]/clk]
}
set register_arrivals {}
set sram_arrivals {}
set unclocked {}
set spares 0
set other_arrivals {}
set seen [dict create]
foreach pin $clock_pins {
  set name [get_full_name $pin]
  if {[dict exists $seen $name]} {
    continue
  }
  dict set seen $name 1
  # Spare flip-flops have their clock tied low, and are counted apart.
  if {[regexp {(^|/)spare_\d+_[^/]*/CLK$} $name]} {
    incr spares
    continue
  }
  set clocks [get_property $pin clocks]
  if {[llength $clocks] == 0} {
    lappend unclocked $name
    continue
  }
  set arrival [late_arrival $pin]
  if {$arrival eq ""} {
    lappend unclocked $name
    continue
  }
  set clock_names [lmap clock $clocks {get_name $clock}]
  if {"clk" ni $clock_names} {
    foreach clock_name $clock_names {
      dict lappend other_arrivals $clock_name $arrival
    }
    continue
  }
  set entry [list $arrival $name]
  if {[string match fakeram* [get_property [get_cells -of_objects $pin] ref_name]]} {
    lappend sram_arrivals $entry
  } else {
    lappend register_arrivals $entry
  }
}
dict for {clock_name values} $other_arrivals {
  figure "${clock_name}_insertion_ps" [format "%.1f to %.1f (%d pins)" \
    [tcl::mathfunc::min {*}$values] [tcl::mathfunc::max {*}$values] [llength $values]]
}
figure clock_pins_without_clock [llength $unclocked]
figure spare_flops_tied_low $spares
if {[llength $unclocked] == 0} {
  verdict 1 "a clock reaches every register and SRAM clock pin"
} else {
  verdict 0 "a clock reaches every register and SRAM clock pin ([llength $unclocked] without, such as [join [lrange $unclocked 0 2] {, }])"
}

foreach {group arrivals} [list registers $register_arrivals srams $sram_arrivals] {
  if {[llength $arrivals] == 0} {
    verdict 0 "clk reaches $group"
    continue
  }
  set sorted [lsort -real -index 0 $arrivals]
  lassign [lindex $sorted 0] earliest earliest_pin
  lassign [lindex $sorted end] latest latest_pin
  set by_context {}
  foreach entry $sorted {
    set context top
    foreach lane $lanes {
      if {[string match "$lane/*" [lindex $entry 1]]} {
        set context $lane
      }
    }
    dict lappend by_context $context [lindex $entry 0]
  }
  figure "${group}_clocked" [llength $sorted]
  figure "${group}_insertion_min_ps" [format "%.1f  %s" $earliest $earliest_pin]
  figure "${group}_insertion_max_ps" [format "%.1f  %s" $latest $latest_pin]
  foreach context [lsort [dict keys $by_context]] {
    set values [dict get $by_context $context]
    figure "${group}_insertion_ps $context" [format "%.1f to %.1f (%d pins)" \
      [tcl::mathfunc::min {*}$values] [tcl::mathfunc::max {*}$values] [llength $values]]
  }
  if {$group eq "registers"} {
    set skew [expr {$latest - $earliest}]
    figure registers_skew_ps [format %.1f $skew]
    verdict [expr {$latest <= $insertion_limit}] [format "clk insertion delay at %s, registers of the top and all lanes: %.1f ps (at most %s)" $corner $latest $insertion_limit]
    verdict [expr {$skew <= $skew_limit}] [format "clk skew at %s, registers of the top and all lanes: %.1f ps (at most %s)" $corner $skew $skew_limit]
  } else {
    figure srams_insertion_spread_ps [format %.1f [expr {$latest - $earliest}]]
  }
}

# LANE CLOCK PINS
# The arrival at each lane's clock pin is read at the clock inputs of the
# lane's clk net, its first clock buffer, since a module's pin has no timing
# node of its own.
if {$pin_latency ne "" && $corner eq "ss"} {
  foreach lane $lanes {
    set arrivals {}
    foreach load [get_pins -quiet -of_objects [get_nets $lane/clk] -filter "direction == input"] {
      if {[string first / [string range [get_full_name $load] [string length $lane/] end]] < 0} {
        continue
      }
      set arrival [late_arrival $load]
      if {$arrival ne ""} {
        lappend arrivals $arrival
      }
    }
    if {[llength $arrivals] == 0} {
      verdict 0 "clk reaches the clock pin of $lane"
      continue
    }
    set arrival [tcl::mathfunc::min {*}$arrivals]
    figure "lane_pin_latency_ps $lane" [format %.1f $arrival]
    verdict [expr {abs($arrival - $pin_latency) <= $pin_window}] \
      [format "clk at the clock pin of %s at %s: %.1f ps (%s ps within %s)" $lane $corner $arrival $pin_latency $pin_window]
  }
}

# WORST PATHS
set path_report $report_dir/flat_${corner}_paths.rpt
report_checks -path_delay max -group_path_count 5 -fields {slew cap fanout} -digits 1 > $path_report
report_checks -path_delay min -group_path_count 5 -fields {slew cap fanout} -digits 1 >> $path_report
foreach lane $lanes {
  report_checks -path_delay max -through [get_pins $lane/*] -digits 1 >> $path_report
  report_checks -path_delay min -through [get_pins $lane/*] -digits 1 >> $path_report
}

# SUMMARY
lappend results [format "flat timing %s: %d checks failed" $corner $failures]
set channel [open $report_dir/flat_${corner}.rpt w]
puts $channel [join $results \n]
close $channel
puts [join $results \n]
if {$failures > 0} {
  exit 1
}
