source flow/common.tcl
source flow/checks.tcl

read_db $build/5_route.odb
read_corner_libraries
set ::clock_tree_built 1
set_extraction_rules_file $::env(RCX_RULES)

# THRESHOLD SWAP BY SLACK
# Cells whose worst setup slack at the slow corner leaves room take the next
# slower flavour of the same footprint, SLVT to LVT and LVT to RVT. The
# flavours share their layout apart from the implant, so the routing stands.
# Flip-flops keep the first flavour, and clock cells keep theirs, since the
# tree was balanced with them. Each round times both modes with extracted
# parasitics and takes back the swaps on any path that falls under the margin.
# The stage writes only the list of swaps, which the final stage applies to
# the routed database, because extraction here drops the router's patches.
set block [ord::get_db_block]
set swap_slack $::env(VT_SWAP_SLACK)
set keep_slack $::env(SETUP_MARGIN)

proc slower_flavour {name} {
  foreach {from to} {_SL _L _L _R} {
    if {[string match *$from $name]} {
      return [string range $name 0 end-[string length $from]]$to
    }
  }
  return ""
}

proc is_clock_cell {inst} {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$iterm isOutputSignal] && [$net getSigType] eq "CLOCK"} {
      return 1
    }
  }
  expr {[string match ICG* [[$inst getMaster] getName]]}
}

# Worst setup slack over both modes, in ps, of every output pin
proc mode_slacks {} {
  set slacks [dict create]
  foreach mode {shift func} {
    read_constraints $::env(SDC_[string toupper $mode])
    set_propagated_clock [all_clocks]
    foreach pin [get_pins -hierarchical * -filter "direction == output"] {
      set slack [get_property $pin slack_max]
      if {$slack eq "" || $slack eq "INF"} {
        continue
      }
      set name [get_full_name $pin]
      if {![dict exists $slacks $name] || $slack < [dict get $slacks $name]} {
        dict set slacks $name $slack
      }
    }
  }
  return $slacks
}

# The extraction reaches the timer only through a SPEF file
proc annotate_parasitics {} {
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  write_spef $::build/vt_swap.spef
  read_spef $::build/vt_swap.spef
}

proc worst_setup {} {
  set worst 1e9
  foreach mode {shift func} {
    read_constraints $::env(SDC_[string toupper $mode])
    set_propagated_clock [all_clocks]
    set worst [expr {min($worst, [sta::time_sta_ui [sta::worst_slack_scene [sta::find_corner slow] max]])}]
  }
  return $worst
}

annotate_parasitics
set setup_before [worst_setup]
set slacks [mode_slacks]

# Candidates, each with its master before the swap. Spare cells keep the
# flavour that they were placed with.
set swapped [dict create]
foreach inst [get_cells *] {
  set name [get_property $inst ref_name]
  set db_inst [sta::sta_to_db_inst $inst]
  if {[[$db_inst getMaster] isBlock] || [string match SDF* $name] || [string match DFF* $name] || [is_clock_cell $db_inst]
      || [string match spare_* [$db_inst getName]]} {
    continue
  }
  set target [slower_flavour $name]
  if {$target eq "" || [[ord::get_db] findMaster $target] eq "NULL"} {
    continue
  }
  set worst 1e9
  set outputs 0
  foreach pin [get_pins -quiet -of_objects $inst -filter "direction == output"] {
    set pin_name [get_full_name $pin]
    if {[dict exists $slacks $pin_name]} {
      set worst [expr {min($worst, [dict get $slacks $pin_name])}]
      incr outputs
    }
  }
  if {$outputs > 0 && $worst > $swap_slack} {
    dict set swapped [get_full_name $inst] [list $inst $name]
    replace_cell $inst [lindex [get_lib_cells */$target] 0]
  }
}
puts "threshold swap: [dict size $swapped] cells to a slower flavour"

# Take back the swaps on every path under the margin, a few rounds at most
for {set round 1} {$round <= 5} {incr round} {
  annotate_parasitics
  set restored 0
  foreach mode {shift func} {
    read_constraints $::env(SDC_[string toupper $mode])
    set_propagated_clock [all_clocks]
    foreach path [find_timing_paths -path_delay max -corner slow -group_path_count 10000 -endpoint_path_count 1 \
        -slack_max $keep_slack] {
      foreach point [get_property $path points] {
        set inst [get_cells -of_objects [get_property $point pin]]
        set key [get_full_name $inst]
        if {[dict exists $swapped $key]} {
          lassign [dict get $swapped $key] object master
          replace_cell $object [lindex [get_lib_cells */$master] 0]
          dict unset swapped $key
          incr restored
        }
      }
    }
  }
  puts "threshold swap round $round: $restored cells taken back"
  if {$restored == 0} {
    break
  }
}
annotate_parasitics
set setup_after [worst_setup]
puts [format "threshold swap: %d cells swapped, worst setup %.1f ps before, %.1f ps after" \
  [dict size $swapped] $setup_before $setup_after]
# Swaps kept off the thin paths still load their drivers a little differently,
# so 0.5 ps below the lesser of the start and the margin is allowed.
if {$setup_after < min($setup_before, $keep_slack) - 0.5} {
  error "threshold swap left setup at $setup_after ps"
}

# SWAP LIST
set channel [open $build/5_3_vt_swap.tsv w]
dict for {key entry} $swapped {
  lassign $entry object master
  puts $channel [join [list [[sta::sta_to_db_inst $object] getName] $master [get_property $object ref_name]] \t]
}
close $channel
