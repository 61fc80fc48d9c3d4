# SETTINGS
set check_name "liberty check"
source checks/session.tcl

set corner [setting ARCS_CORNER]
set table [setting ARCS_TABLE]
set_thread_count [setting THREADS]

# FLAT DESIGN
# The top's routed netlist with the routed lane's netlist under every copy,
# and each level's parasitics, as flat timing reads them.
foreach lef [setting ARCS_LEF_FILES] {
  read_lef [input_file $lef]
}
foreach lib [setting ARCS_LIB_FILES] {
  read_liberty [input_file $lib]
}
read_verilog [input_file [setting ARCS_LANE_NETLIST]]
read_verilog [input_file [setting ARCS_TOP_NETLIST]]
link_design -hier calcite_rdr

set lanes [lane_instances [setting ARCS_TOP_NETLIST]]
read_spef [input_file [setting ARCS_TOP_SPEF]]
foreach lane $lanes {
  read_spef -path $lane [input_file [setting ARCS_LANE_SPEF]]
}

# CONSTRAINTS
# The functional set without driving cells and port budgets, as the view was
# written, so that ports switch without slew. The SRAM macros take the
# lane's derates for their typical-only view.
set ::clock_tree_built 1
read_sdc [input_file [setting ARCS_SDC]]
set_propagated_clock [all_clocks]
set macros [get_lib_cells -quiet {*/fakeram_256x128 */fakeram_256x64 */fakeram7_64x28}]
if {[llength $macros] != 3} {
  error "liberty check: the three SRAM macro views are not all loaded"
}
set_timing_derate -cell_delay -early 0.90 $macros
set_timing_derate -cell_delay -late 1.10 $macros
set_timing_derate -cell_check -early 1.10 $macros
set_timing_derate -cell_check -late 1.10 $macros

# Each port is timed at zero delay outside and without uncertainty, which
# the view's arcs leave out. An input's setup arc is then the period less its
# setup slack and its hold arc the negative hold slack. An output's late
# delay is the period less its setup slack and its early delay its hold
# slack.
set_clock_uncertainty 0 [all_clocks]
set groups {
  in_     clk
  out_    clk
  s_axil_ axi_clk
}
set measured {}
foreach {prefix clock} $groups {
  set inputs [get_ports -quiet ${prefix}* -filter "direction == input"]
  set outputs [get_ports -quiet ${prefix}* -filter "direction == output"]
  if {[llength $inputs] + [llength $outputs] == 0} {
    error "liberty check: no port matches ${prefix}*"
  }
  if {[llength $inputs]} {
    set_input_delay 0 -clock $clock $inputs
  }
  if {[llength $outputs]} {
    set_output_delay 0 -clock $clock $outputs
  }
  foreach port [concat $inputs $outputs] {
    lappend measured [list $port $clock]
  }
}

proc finite {value} {
  if {$value eq "" || ![string is double -strict $value] || abs($value) > 1e20} {
    return ""
  }
  return $value
}

# FLAT FIGURES
set channel [open $table w]
puts $channel [join {port clock check flat_ps} \t]
set rows 0
foreach entry $measured {
  lassign $entry port clock
  set period [get_property [get_clocks $clock] period]
  set name [get_full_name $port]
  set setup [finite [get_property $port slack_max]]
  set hold [finite [get_property $port slack_min]]
  if {[get_property $port direction] eq "input"} {
    set late [expr {$setup eq "" ? "-" : [format %.2f [expr {$period - $setup}]]}]
    set early [expr {$hold eq "" ? "-" : [format %.2f [expr {-$hold}]]}]
    puts $channel [join [list $name $clock setup $late] \t]
    puts $channel [join [list $name $clock hold $early] \t]
  } else {
    set late [expr {$setup eq "" ? "-" : [format %.2f [expr {$period - $setup}]]}]
    set early [expr {$hold eq "" ? "-" : [format %.2f $hold]}]
    puts $channel [join [list $name $clock max $late] \t]
    puts $channel [join [list $name $clock min $early] \t]
  }
  incr rows
}
close $channel
puts "liberty check: flat figures of $rows ports at $corner written to $table"
