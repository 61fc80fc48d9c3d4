# USEFUL SKEW AT THE WINDOW
# The estimator's window is loaded from the intake's row and column sums
# through one multiplexer, some 41 ps at FF. The sums and the window hang
# from different branches of the tree, so their clock paths part after the
# second level, and the 5% OCV derate on the rest of each path (over 300 ps)
# takes about 25 ps from every such hold path. Each clock gate of the sums
# gets delay buffers at its output, one at a time, until its registers' mean
# arrival at FF trails that of the window registers that they load by the
# set amount (a negative lead). This costs the sum-to-window paths, which
# have half a period to spare, and gives as much to the adder paths into the
# sums. Without it, 100 to 400 of the window's inputs took a hold buffer,
# how many depending on the placement (run record Release 1.4).
set block [ord::get_db_block]
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# Registers below a clock gate, through the buffers of its subtree
proc gated_clock_pins {net} {
  set pins {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    if {[string match BUF* [[$inst getMaster] getName]]} {
      set pins [concat $pins [gated_clock_pins [[$inst findITerm Y] getNet]]]
    } elseif {[[$iterm getMTerm] getName] eq "CLK"} {
      lappend pins [get_pins "[$inst getName]/CLK"]
    }
  }
  return $pins
}

proc mean_arrival {pins} {
  set total 0.0
  foreach pin $pins {
    set total [expr {$total + [clock_arrival $pin fast]}]
  }
  expr {$total / [llength $pins]}
}

set gates {}
foreach inst [$block getInsts] {
  if {[string match ICG* [[$inst getMaster] getName]]} {
    foreach pattern $::env(SKEW_LAUNCH_GATES) {
      if {[string match $pattern [$inst getName]]} {
        lappend gates $inst
        break
      }
    }
  }
}
if {![llength $gates]} {
  error "skew: no clock gates match $::env(SKEW_LAUNCH_GATES)"
}

set skew_buffers 0
set channel [open $reports/4_cts_skew_balance.rpt w]
puts $channel [format "%-44s %9s %9s %8s %8s" gate "lead ps" "after ps" buffers loads]
foreach gate $gates {
  set name [string map {\\ "" . _ [ _ ] _ $ _} [$gate getName]]
  set pins [gated_clock_pins [[$gate findITerm GCLK] getNet]]
  if {![llength $pins]} {
    continue
  }

  # The window registers that this gate's registers load
  set outputs [lmap pin $pins {get_pins -quiet "[get_full_name [get_cells -of_objects $pin]]/QN"}]
  set capture_pins {}
  foreach cell [get_fanout -from $outputs -endpoints_only -only_cells] {
    if {[string match $::env(SKEW_CAPTURE) [get_full_name $cell]]} {
      lappend capture_pins [get_pins "[get_full_name $cell]/CLK"]
    }
  }
  if {![llength $capture_pins]} {
    continue
  }
  set capture [mean_arrival $capture_pins]
  set lead [expr {$capture - [mean_arrival $pins]}]
  set before $lead
  set added 0
  while {$lead > $::env(SKEW_LEAD) && $added < $::env(SKEW_MAX_BUFFERS)} {
    insert_buffer -net [[[$gate findITerm GCLK] getNet] getName] -buffer_cell $::env(SKEW_BUFFER) \
      -buffer_name ${name}_skew_$added -net_name ${name}_skew_net_$added
    incr added
    estimate_parasitics -placement
    set lead [expr {$capture - [mean_arrival $pins]}]
  }
  incr skew_buffers $added
  puts $channel [format "%-44s %9.1f %9.1f %8d %8d" [$gate getName] $before $lead $added [llength $capture_pins]]
}
close $channel
puts "skew: $skew_buffers delay buffers on [llength $gates] gates of the sums"
