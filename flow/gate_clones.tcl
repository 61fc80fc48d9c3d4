# CLOCK GATE CLONES
# A gate with many registers gets a subtree of several levels below it, so its
# registers are clocked later than those of small gates, and every path from
# a small gate's registers into them needs hold buffers. Such a gate is split
# into clones that share its clock and enable inputs, one for each cluster of
# its registers by location, so that each clone drives one leaf of the tree.
set block [ord::get_db_block]
set clone_size $::env(CTS_CLUSTER_SIZE)
set clone_threshold [expr {4 * $clone_size}]

proc location_of {iterm} {
  lassign [[$iterm getInst] getLocation] x y
  list $x $y
}

# Splits a list of sink pins into groups of at most limit pins, each time at
# the median of the axis along which the pins spread most
proc split_sinks {sinks limit} {
  if {[llength $sinks] <= $limit} {
    return [list $sinks]
  }
  set xs {}
  set ys {}
  foreach sink $sinks {
    lassign [location_of $sink] x y
    lappend xs $x
    lappend ys $y
  }
  set xs [lsort -integer $xs]
  set ys [lsort -integer $ys]
  set axis [expr {[lindex $xs end] - [lindex $xs 0] >= [lindex $ys end] - [lindex $ys 0] ? 0 : 1}]
  set keyed {}
  foreach sink $sinks {
    lappend keyed [list [lindex [location_of $sink] $axis] $sink]
  }
  set keyed [lsort -integer -index 0 $keyed]
  set groups [expr {int(ceil([llength $sinks] / double($limit)))}]
  set half [expr {int(ceil($groups / 2.0)) * $limit}]
  if {$half >= [llength $sinks]} {
    set half [expr {[llength $sinks] / 2}]
  }
  set lower {}
  set upper {}
  foreach pair [lrange $keyed 0 [expr {$half - 1}]] {
    lappend lower [lindex $pair 1]
  }
  foreach pair [lrange $keyed $half end] {
    lappend upper [lindex $pair 1]
  }
  concat [split_sinks $lower $limit] [split_sinks $upper $limit]
}

proc centroid {sinks} {
  set sum_x 0
  set sum_y 0
  foreach sink $sinks {
    lassign [location_of $sink] x y
    incr sum_x $x
    incr sum_y $y
  }
  list [expr {$sum_x / [llength $sinks]}] [expr {$sum_y / [llength $sinks]}]
}

set cloned_gates 0
set clones 0
foreach gate [$block getInsts] {
  set master [$gate getMaster]
  if {![string match ICG* [$master getName]]} {
    continue
  }
  set output [$gate findITerm GCLK]
  set net [$output getNet]
  set sinks [lsearch -all -inline -not -exact [$net getITerms] $output]
  if {[llength $sinks] <= $clone_threshold} {
    continue
  }
  set groups [split_sinks $sinks $clone_size]

  # The first group stays on the gate itself
  lassign [centroid [lindex $groups 0]] x y
  $gate setLocation $x $y
  set index 0
  foreach group [lrange $groups 1 end] {
    incr index
    set clone [odb::dbInst_create $block $master [$gate getName]_clone$index]
    foreach pin {CLK ENA SE} {
      [$clone findITerm $pin] connect [[$gate findITerm $pin] getNet]
    }
    set clone_net [odb::dbNet_create $block [$net getName]_clone$index]
    $clone_net setSigType CLOCK
    [$clone findITerm GCLK] connect $clone_net
    foreach sink $group {
      $sink disconnect
      $sink connect $clone_net
    }
    lassign [centroid $group] x y
    $clone setLocation $x $y
    $clone setPlacementStatus PLACED
    incr clones
  }
  puts "clock gate [$gate getName]: [llength $sinks] sinks in [llength $groups] groups"
  incr cloned_gates
}
puts "clock gates cloned: $cloned_gates, clones added: $clones"
global_connect
detailed_placement
