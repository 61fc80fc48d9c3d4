# SCAN CHAIN ORDER BY CLOCK LEAF
# With the tree built, the chains are stitched again so that neighbours in a
# chain share a leaf of the tree wherever they can. A shift path between two
# leaves sees their skew, which at the fast corner exceeds the scan flop's
# clock-to-output, and each such path would need hold buffers. The chains
# run through tiles of the lane in a snake, and within a tile from the
# latest leaf to the earliest, so that a step to the next leaf is captured no
# later than it is launched. Only the steps between tiles can need buffers.
set block [ord::get_db_block]
set band_height [ord::microns_to_dbu 10.8]
set tile_width [ord::microns_to_dbu $::env(SCAN_TILE)]
set tile_height [ord::microns_to_dbu $::env(SCAN_TILE)]
set chain_count $::env(SCAN_CHAINS)

proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return NULL
}

proc is_buffer {inst} {
  string match BUF* [[$inst getMaster] getName]
}

# Snake position of a point: bands from south to north, alternate directions
proc snake_key {x y} {
  set band [expr {$y / $::band_height}]
  list $band [expr {$band % 2 ? -$x : $x}]
}

# Snake position of a tile
proc tile_key {x y} {
  set row [expr {$y / $::tile_height}]
  set column [expr {$x / $::tile_width}]
  expr {$row * 1000 + ($row % 2 ? 999 - $column : $column)}
}

# FLOPS BY LEAF
set leaves {}
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]]} {
    continue
  }
  set leaf [[$inst findITerm CLK] getNet]
  dict lappend leaves [$leaf getName] $inst
}

estimate_parasitics -placement
set groups {}
dict for {leaf members} $leaves {
  set x 0
  set y 0
  set ordered {}
  foreach inst $members {
    set box [$inst getBBox]
    set cx [expr {([$box xMin] + [$box xMax]) / 2}]
    set cy [expr {([$box yMin] + [$box yMax]) / 2}]
    incr x $cx
    incr y $cy
    lappend ordered [list {*}[snake_key $cx $cy] $inst]
  }
  set ordered [lmap entry [lsort -integer -index 0 [lsort -integer -index 1 $ordered]] { lindex $entry 2 }]
  set count [llength $members]
  set arrival [clock_arrival [sta::find_pin [[lindex $members 0] getName]/CLK] fast]
  lappend groups [list [tile_key [expr {$x / $count}] [expr {$y / $count}]] $arrival $ordered]
}
set flops {}
foreach group [lsort -integer -index 0 [lsort -real -decreasing -index 1 $groups]] {
  lappend flops {*}[lindex $group 2]
}

# CHAIN ENDS
# Each chain starts at the net that its scan_in port's buffer drives, and its
# scan_out port's buffer takes the last flop's output.
proc chain_head {chain} {
  set net [[[ord::get_db_block] findBTerm "scan_in\[$chain\]"] getNet]
  while {1} {
    set next NULL
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal] && [is_buffer [$iterm getInst]]} {
        set next [[[$iterm getInst] findITerm Y] getNet]
      }
    }
    if {$next eq "NULL"} {
      return $net
    }
    set net $next
  }
}

proc chain_tail {chain} {
  set net [[[ord::get_db_block] findBTerm "scan_out\[$chain\]"] getNet]
  set input NULL
  while {1} {
    set driver [driver_of $net]
    if {$driver eq "NULL" || ![is_buffer [$driver getInst]]} {
      break
    }
    set input [[$driver getInst] findITerm A]
    set net [$input getNet]
  }
  if {$input eq "NULL"} {
    error "scan: scan_out\[$chain\] has no port buffer"
  }
  return $input
}

set heads {}
set tails {}
for {set chain 0} {$chain < $chain_count} {incr chain} {
  lappend heads [chain_head $chain]
  lappend tails [chain_tail $chain]
}

# STITCH
set per_chain [expr {([llength $flops] + $chain_count - 1) / $chain_count}]
set channel [open $::reports/scan_chains.rpt w]
set crossings 0
for {set chain 0} {$chain < $chain_count} {incr chain} {
  set members [lrange $flops [expr {$chain * $per_chain}] [expr {($chain + 1) * $per_chain - 1}]]
  set previous [lindex $heads $chain]
  set previous_leaf ""
  foreach flop $members {
    [$flop findITerm SI] connect $previous
    set previous [[$flop findITerm QN] getNet]
    if {$previous eq "NULL"} {
      set previous [odb::dbNet_create $block "[$flop getName]_scan"]
      [$flop findITerm QN] connect $previous
    }
    set leaf [[[$flop findITerm CLK] getNet] getName]
    if {$previous_leaf ne "" && $leaf ne $previous_leaf} {
      incr crossings
    }
    set previous_leaf $leaf
  }
  [lindex $tails $chain] connect $previous
  puts $channel "chain $chain: [llength $members] flops, scan_in\[$chain\] -> [[lindex $members 0] getName] ... [[lindex $members end] getName] -> scan_out\[$chain\]"
  foreach flop $members {
    puts $channel "  [$flop getName]"
  }
}
close $channel

# Buffers that served only the old order now drive nothing, and go.
set removed 0
set found 1
while {$found} {
  set found 0
  foreach inst [$block getInsts] {
    if {![is_buffer $inst] || [[$inst getMaster] getType] ne "CORE"} {
      continue
    }
    set output [[$inst findITerm Y] getNet]
    if {$output eq "NULL" || ([llength [$output getITerms]] == 1 && [llength [$output getBTerms]] == 0)} {
      odb::dbInst_destroy $inst
      if {$output ne "NULL"} {
        odb::dbNet_destroy $output
      }
      incr removed
      set found 1
    }
  }
}
puts "scan: $removed buffers of the old order removed"
puts "scan: [llength $flops] flops in $chain_count chains over [dict size $leaves] clock leaves, $crossings steps between leaves"
