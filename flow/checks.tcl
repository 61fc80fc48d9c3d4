# STAGE CHECKS
# Each check writes its findings to a report and stops the stage on any.

proc fail_stage {report message} {
  error "$message (see $report)"
}

# Unclocked registers, unconstrained endpoints and ports without delays. The
# spare flip-flops have their clock pins tied low, so they alone may be
# listed as unclocked.
proc check_constraints {stage args} {
  set report $::reports/${stage}_check_setup.rpt
  check_setup -verbose {*}$args > $report
  set text [string trim [read [set channel [open $report]]][close $channel]]
  set heading ""
  foreach line [split $text \n] {
    if {[string match "Warning: There are * unclocked register/latch pins." $line]} {
      set heading $line
    } elseif {![string match "*unclocked register/latch pins*" $heading] || ![regexp {^\s*spare_\S+/CLK$} $line]} {
      fail_stage $report "constraints leave paths untimed"
    }
  }
}

# Macros inside the core, fixed, on the manufacturing grid and apart
proc check_macros {stage} {
  set report $::reports/${stage}_macros.rpt
  set channel [open $report w]
  set block [ord::get_db_block]
  set core [$block getCoreArea]
  set grid [[ord::get_db_tech] getManufacturingGrid]
  set macros [lsearch -all -inline -exact -not [lmap inst [$block getInsts] {
    expr {[[$inst getMaster] isBlock] ? $inst : ""}
  }] ""]
  set faults 0
  foreach macro $macros {
    set name [$macro getName]
    set box [$macro getBBox]
    puts $channel "$name [[$macro getMaster] getName] [$macro getOrient] [$macro getPlacementStatus] [$box xMin] [$box yMin] [$box xMax] [$box yMax]"
    if {[$macro getPlacementStatus] ni {FIRM LOCKED COVER}} {
      puts $channel "  not fixed"
      incr faults
    }
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
      puts $channel "  outside the core"
      incr faults
    }
    if {[$box xMin] % $grid || [$box yMin] % $grid} {
      puts $channel "  off the manufacturing grid"
      incr faults
    }
  }
  foreach first $macros {
    foreach second $macros {
      if {[$first getName] >= [$second getName]} {
        continue
      }
      set a [$first getBBox]
      set b [$second getBBox]
      if {[$a xMin] < [$b xMax] && [$b xMin] < [$a xMax] && [$a yMin] < [$b yMax] && [$b yMin] < [$a yMax]} {
        puts $channel "[$first getName] overlaps [$second getName]"
        incr faults
      }
    }
  }
  puts $channel "macros [llength $macros] faults $faults"
  close $channel
  if {[llength $macros] == 0 || $faults} {
    fail_stage $report "illegal or missing macro placement"
  }
}

# Every supply pin on its net, and each supply net in one piece
proc check_supplies {stage} {
  set report $::reports/${stage}_supplies.rpt
  set channel [open $report w]
  set faults 0
  foreach inst [[ord::get_db_block] getInsts] {
    foreach iterm [$inst getITerms] {
      set type [[$iterm getMTerm] getSigType]
      if {$type ni {POWER GROUND}} {
        continue
      }
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] ne $type} {
        puts $channel "[$inst getName]/[[$iterm getMTerm] getName] is not on a $type net"
        incr faults
      }
    }
  }
  close $channel
  if {$faults} {
    fail_stage $report "$faults supply pins are unconnected"
  }
  foreach net {VDD VSS} {
    if {[catch {check_power_grid -net $net -error_file $::reports/${stage}_grid_$net.rpt} message]} {
      fail_stage $::reports/${stage}_grid_$net.rpt "supply net $net is not one connected grid: $message"
    }
  }
}
