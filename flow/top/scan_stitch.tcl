source [file join [file dirname [info script]] load.tcl]

# CLOCK DOMAINS
# A scan flop belongs to the clock port that its clock pin traces back to,
# through buffers, inverters and clock gates.
proc clock_port {net} {
  for {set depth 0} {$depth < 32} {incr depth} {
    foreach bterm [$net getBTerms] {
      return [$bterm getName]
    }
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq ""} {
      return ""
    }
    set master [[$driver getMaster] getName]
    if {[string match ICG* $master]} {
      set net [[$driver findITerm CLK] getNet]
      continue
    }
    set inputs [lsearch -all -inline -not [lmap iterm [$driver getITerms] {
      expr {[$iterm isInputSignal] && [$iterm getNet] ne "NULL" ? [$iterm getNet] : ""}
    }] ""]
    if {[llength $inputs] != 1} {
      return ""
    }
    set net [lindex $inputs 0]
  }
  return ""
}

set members [dict create]
foreach {chain clock} $scan_chains {
  dict set members $clock {}
}
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]]} {
    continue
  }
  set clock [clock_port [[$inst findITerm CLK] getNet]]
  if {![dict exists $members $clock]} {
    error "scan flop [$inst getName] is clocked from '$clock', which has no chain"
  }
  dict lappend members $clock $inst
}

# ORDER
# Each chain starts at its scan_in port and takes the nearest flop next. A
# chain must not end on the first stage of a synchronizer, so such a flop is
# moved back from the end.
proc centre {inst} {
  set box [$inst getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

proc nearest_order {start flops} {
  set points [lmap inst $flops { centre $inst }]
  set order {}
  lassign $start x y
  while {[llength $flops]} {
    set best 0
    set best_distance inf
    set index 0
    foreach point $points {
      set distance [expr {abs([lindex $point 0] - $x) + abs([lindex $point 1] - $y)}]
      if {$distance < $best_distance} {
        set best $index
        set best_distance $distance
      }
      incr index
    }
    lappend order [lindex $flops $best]
    lassign [lindex $points $best] x y
    set flops [lreplace $flops $best $best]
    set points [lreplace $points $best $best]
  }
  return $order
}

proc is_first_stage {inst} {
  foreach part $::synchronizer_first_stages {
    if {[string first $part [string map {\\ ""} [$inst getName]]] >= 0} {
      return 1
    }
  }
  return 0
}

# STITCHING
proc output_net {iterm name} {
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create [ord::get_db_block] $name]
    $iterm connect $net
  }
  return $net
}

# The scan outputs are tied low in the RTL. The port leaves its old net, and
# whatever drove only that net is removed.
proc remove_dangling {net} {
  if {[llength [$net getBTerms]]} {
    return
  }
  set loads 0
  set driver ""
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver [$iterm getInst]
    } else {
      incr loads
    }
  }
  if {$loads} {
    return
  }
  if {$driver ne ""} {
    set inputs [lmap iterm [$driver getITerms] {
      expr {[$iterm isInputSignal] && [$iterm getNet] ne "NULL" ? [$iterm getNet] : [continue]}
    }]
    odb::dbInst_destroy $driver
    odb::dbNet_destroy $net
    foreach input $inputs {
      remove_dangling $input
    }
  } else {
    odb::dbNet_destroy $net
  }
}

proc pin_location {port} {
  set box [[lindex [[[ord::get_db_block] findBTerm $port] getBPins] 0] getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

set report [open $::env(STAGE_REPORT_DIR)/scan_chains.rpt w]
foreach {chain clock} $scan_chains {
  set scan_in [$block findBTerm "scan_in\[$chain\]"]
  set scan_out [$block findBTerm "scan_out\[$chain\]"]
  set flops [nearest_order [pin_location "scan_in\[$chain\]"] [dict get $members $clock]]
  if {[llength $flops] == 0} {
    error "chain $chain on $clock has no flop"
  }
  for {set last [expr {[llength $flops] - 1}]} {$last > 0 && [is_first_stage [lindex $flops end]]} {incr last -1} {
    set flops [linsert [lrange $flops 0 end-1] end-1 [lindex $flops end]]
  }

  set previous [$scan_in getNet]
  if {$previous eq "NULL"} {
    set previous [odb::dbNet_create $block "scan_in\[$chain\]"]
    $scan_in connect $previous
  }
  foreach flop $flops {
    [$flop findITerm SI] connect $previous
    set previous [output_net [$flop findITerm QN] "[$flop getName]_scan"]
  }
  set old [$scan_out getNet]
  $scan_out disconnect
  $scan_out connect $previous
  if {$old ne "NULL"} {
    remove_dangling $old
  }

  puts $report "chain $chain ($clock): [llength $flops] flops"
  foreach flop $flops {
    puts $report "  [$flop getName]"
  }
  puts "chain $chain ($clock): [llength $flops] flops, scan_in\[$chain\] -> [[lindex $flops 0] getName] ... [[lindex $flops end] getName] -> scan_out\[$chain\]"
}
close $report

write_stage
