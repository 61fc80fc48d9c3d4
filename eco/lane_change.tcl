# DETECTION CHANGE AS A METAL-ONLY ECO OF THE LANE
# A die-count threshold of 0 makes no candidate. The routed base lane gets
# the change from its spare cells alone: the four capture registers of the
# hit test take their hit only while the tile's threshold is nonzero. The
# threshold comes from one of the stack update's two tile records, chosen by
# the record index of its output stage, so each record's nonzero flag is
# built from its six register outputs and the flag of the chosen record
# gates each hit. No cell is added, removed, moved or resized, fill stays,
# and only the nets whose pins change are routed again.
source flow/common.tcl
source flow/checks.tcl

read_db $::env(ECO_BASE)/6_final.odb
read_corner_libraries
set ::clock_tree_built 1
set_extraction_rules_file $::env(RCX_RULES)
set_routing_layers -signal M2-$::env(TOP_SIGNAL_LAYER)
set block [ord::get_db_block]
set record [open $reports/eco_change.tsv w]

# START
# Every instance with its master, place and orientation, to prove afterwards
# that none changed
set start_cells {}
foreach inst [$block getInsts] {
  lappend start_cells [list $inst [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
}
read_flow_constraints func
set_propagated_clock [all_clocks]
extract_parasitics -ext_model_file $::env(RCX_RULES)
set start_spef $build/eco_start.spef
write_spef $start_spef
set estimate_parasitics [list read_spef $start_spef]
report_modes eco_start

# SIGNALS OF THE CHANGE
# The scan flops have only an inverted output, so each record bit is read
# as its complement.
proc flop {name} {
  set inst [[ord::get_db_block] findInst $name]
  if {$inst eq "NULL"} {
    error "eco: no register $name"
  }
  return $inst
}
proc output_net {inst} {
  set net [[$inst findITerm QN] getNet]
  if {$net eq "NULL"} {
    error "eco: [$inst getName]/QN drives no net"
  }
  return $net
}
set record_bits {}
foreach slot {0 1} {
  set bits {}
  for {set bit 0} {$bit < 6} {incr bit} {
    lappend bits [output_net [flop "u_stack_update.g_record\[$slot\].stored\[$bit\]\$_DFF_P_"]]
  }
  lappend record_bits $bits
}
set slot_inverted [output_net [flop "u_stack_update.stage5_control\[0\]\$_DFF_P_"]]
set captures {}
for {set lane 0} {$lane < 4} {incr lane} {
  lappend captures [flop "u_detect.capture_hit\[$lane\]\$_DFF_P_"]
}
set capture_d [lmap inst $captures {sta::find_pin "[$inst getName]/D"}]
report_checks -path_delay max -corner slow -to $capture_d -group_path_count 4 -endpoint_path_count 1 \
  -fields {slew cap} > $reports/eco_start_setup.rpt
report_checks -path_delay min -corner fast -to $capture_d -group_path_count 4 -endpoint_path_count 1 \
  -fields {slew cap} > $reports/eco_start_hold.rpt

# SPARES
# The nearest unused spare of a kind to a set of pins
source eco/pins.tcl
set used {}
proc net_pins {nets} {
  set pins {}
  foreach net $nets {
    foreach iterm [$net getITerms] {
      lappend pins $iterm
    }
  }
  return $pins
}
proc take_spare {kind near} {
  lassign $near x y
  set best NULL
  set best_distance 0
  foreach inst [[ord::get_db_block] getInsts] {
    if {![string match "spare_*_${kind}_*" [$inst getName]] || [$inst getName] in $::used} {
      continue
    }
    lassign [$inst getLocation] ix iy
    set distance [expr {abs($ix - $x) + abs($iy - $y)}]
    if {$best eq "NULL" || $distance < $best_distance} {
      set best $inst
      set best_distance $distance
    }
  }
  if {$best eq "NULL"} {
    error "eco: no unused spare $kind"
  }
  lappend ::used [$best getName]
  $best setDoNotTouch 0
  return $best
}

# REWIRING
# A spare's input leaves its tie net for a signal, and its output drives a
# new net. Every net that gains or loses a pin is routed again.
global_route -start_incremental
set touched {}
set new_nets 0
proc connect_input {inst pin net} {
  set iterm [$inst findITerm $pin]
  set old [$iterm getNet]
  if {$old eq "NULL" || ![string match spare_* [$old getName]]} {
    error "eco: [$inst getName]/$pin is not on a spare tie net"
  }
  $old setDoNotTouch 0
  $iterm disconnect
  $iterm connect $net
  lappend ::touched [$old getName] [$net getName]
  puts $::record "rewire\t[$inst getName]/$pin\t[$old getName]\t[$net getName]"
}
proc drive_new_net {inst pin name} {
  set net [odb::dbNet_create [ord::get_db_block] $name]
  [$inst findITerm $pin] connect $net
  lappend ::touched $name
  incr ::new_nets
  puts $::record "drive\t[$inst getName]/$pin\t$name"
  return $net
}
proc place_of {inst} {
  lassign [$inst getLocation] x y
  format "%.3f %.3f" [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]
}
proc use_spare {kind near inputs output_pin output_name} {
  set inst [take_spare $kind $near]
  puts $::record "use\t[$inst getName]\t[[$inst getMaster] getName]\t[place_of $inst]"
  foreach {pin net} $inputs {
    connect_input $inst $pin $net
  }
  return [drive_new_net $inst $output_pin $output_name]
}

# Nonzero flag of each record: a NAND3 of three inverted bits is the OR of
# the bits, and an OR2 joins the two halves.
set capture_pins [lmap inst $captures {$inst findITerm D}]
set flags {}
foreach slot {0 1} bits $record_bits {
  set near [pins_centre [net_pins $bits]]
  set low [use_spare NAND3x1 $near [list A [lindex $bits 0] B [lindex $bits 1] C [lindex $bits 2]] Y eco_record${slot}_low]
  set high [use_spare NAND3x1 $near [list A [lindex $bits 3] B [lindex $bits 4] C [lindex $bits 5]] Y eco_record${slot}_high]
  lappend flags [use_spare OR2x2 [pins_centre [concat [net_pins [list $low $high]] $capture_pins]] \
    [list A $low B $high] Y eco_record${slot}_nonzero]
}

# Flag of the chosen record: record 1 when the index is set. The record
# index is the select of every record field and starts a setup-critical path
# into the capture registers, so its register output takes only a short
# stub: an inverter beside the register drives the index to the
# multiplexer, and a second inverter there gives its complement.
set near [pins_centre $capture_pins]
set slot_flop [flop "u_stack_update.stage5_control\[0\]\$_DFF_P_"]
set slot [use_spare INVx2 [$slot_flop getLocation] [list A $slot_inverted] Y eco_slot]
set multiplexer [take_spare AO22x1 $near]
puts $record "use\t[$multiplexer getName]\t[[$multiplexer getMaster] getName]\t[place_of $multiplexer]"
set slot_low [use_spare INVx2 [$multiplexer getLocation] [list A $slot] Y eco_slot_inverted]
foreach {pin net} [list A1 $slot A2 [lindex $flags 1] B1 $slot_low B2 [lindex $flags 0]] {
  connect_input $multiplexer $pin $net
}
set detecting [drive_new_net $multiplexer Y eco_threshold_set]

# Each capture register's hit, gated by the flag
foreach capture $captures pin $capture_pins lane {0 1 2 3} {
  set hit [$pin getNet]
  set name [$capture getName]
  set gate [take_spare AND2x2 [pins_centre [list $pin]]]
  puts $record "use\t[$gate getName]\t[[$gate getMaster] getName]\t[place_of $gate]"
  connect_input $gate A $hit
  connect_input $gate B $detecting
  $pin disconnect
  lappend touched [$hit getName]
  set gated [drive_new_net $gate Y eco_hit$lane]
  $pin connect $gated
  puts $record "rewire\t$name/D\t[$hit getName]\teco_hit$lane"
}
puts "eco: [llength $used] spares used, $new_nets new nets"

# PROOF OF A METAL-ONLY CHANGE
foreach entry $start_cells {
  lassign $entry inst master location orient
  if {[[$inst getMaster] getName] ne $master || [$inst getLocation] ne $location || [$inst getOrient] ne $orient} {
    error "eco: [$inst getName] changed"
  }
}
if {[llength [$block getInsts]] != [llength $start_cells]} {
  error "eco: the number of instances changed"
}

# ROUTING
# The touched nets lose their wires and are routed again.
set touched [lsort -unique $touched]
foreach name $touched {
  set net [$block findNet $name]
  if {$net ne "NULL" && [$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
global_route -end_incremental -congestion_report_file $reports/eco_congestion.rpt
detailed_route -output_drc $reports/eco_drc.rpt -verbose 1
check_antennas -report_file $reports/eco_antennas.rpt
foreach name $touched {
  puts $record "routed\t$name"
}
close $record

# FINAL DATABASE
global_connect
check_placement -verbose
check_supplies 6_final
write_stage 6_final
write_verilog $build/6_final.v

# PARASITICS AND REPORTS
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $build/6_final.spef
set estimate_parasitics [list read_spef $build/6_final.spef]
report_modes 6_final
report_checks -path_delay max -corner slow -to $capture_d -group_path_count 4 -endpoint_path_count 1 \
  -fields {slew cap} > $reports/eco_paths_setup.rpt
report_checks -path_delay min -corner fast -to $capture_d -group_path_count 4 -endpoint_path_count 1 \
  -fields {slew cap} > $reports/eco_paths_hold.rpt
report_checks -path_delay max -corner slow -through [lmap name $used {sta::find_pin $name/Y}] -group_path_count 20 \
  -endpoint_path_count 1 -fields {slew cap} >> $reports/eco_paths_setup.rpt
report_checks -path_delay min -corner fast -through [lmap name $used {sta::find_pin $name/Y}] -group_path_count 20 \
  -endpoint_path_count 1 -fields {slew cap} >> $reports/eco_paths_hold.rpt
report_clock_skew -corner slow > $reports/6_final_skew.rpt
report_clock_skew -corner fast >> $reports/6_final_skew.rpt
report_clock_latency -corner slow > $reports/6_final_latency.rpt
report_clock_latency -corner fast >> $reports/6_final_latency.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/6_final_electrical.rpt
write_summary 6_final
