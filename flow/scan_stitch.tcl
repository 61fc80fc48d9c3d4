# SCAN CHAINS
# The scan flops are ordered along a snake of horizontal bands over the
# placed core, then cut into equal chains from scan_in[k] to scan_out[k].
set block [ord::get_db_block]
set band_height [ord::microns_to_dbu 10.8]
set chain_count $::env(SCAN_CHAINS)

set flops {}
foreach inst [$block getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]]} {
    set box [$inst getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set band [expr {(([$box yMin] + [$box yMax]) / 2) / $band_height}]
    set along [expr {$band % 2 ? -$x : $x}]
    lappend flops [list $band $along $inst]
  }
}
set flops [lmap entry [lsort -integer -index 0 [lsort -integer -index 1 $flops]] { lindex $entry 2 }]
if {[llength $flops] < $chain_count} {
  error "scan: [llength $flops] scan flops for $chain_count chains"
}

proc net_of {iterm name} {
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create [ord::get_db_block] $name]
    $iterm connect $net
  }
  return $net
}

proc port_net {port} {
  set bterm [[ord::get_db_block] findBTerm $port]
  set net [$bterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create [ord::get_db_block] $port]
    $bterm connect $net
  }
  return $net
}

# The scan outputs are tied low in the RTL. Their tie cells go, and each port
# is moved onto the QN net of its chain's last flop.
proc drive_port {port net} {
  set bterm [[ord::get_db_block] findBTerm $port]
  set old [$bterm getNet]
  $bterm disconnect
  if {$old ne "NULL" && [llength [$old getBTerms]] == 0} {
    set iterms [$old getITerms]
    set inst [[lindex $iterms 0] getInst]
    if {[llength $iterms] == 1 && [string match TIE* [[$inst getMaster] getName]]} {
      odb::dbInst_destroy $inst
    }
    if {[llength [$old getITerms]] == 0} {
      odb::dbNet_destroy $old
    }
  }
  $bterm connect $net
}

set per_chain [expr {([llength $flops] + $chain_count - 1) / $chain_count}]
set channel [open $::reports/scan_chains.rpt w]
for {set chain 0} {$chain < $chain_count} {incr chain} {
  set members [lrange $flops [expr {$chain * $per_chain}] [expr {($chain + 1) * $per_chain - 1}]]
  set previous [port_net "scan_in\[$chain\]"]
  foreach flop $members {
    [$flop findITerm SI] connect $previous
    set previous [net_of [$flop findITerm QN] "[$flop getName]_scan"]
  }
  drive_port "scan_out\[$chain\]" $previous
  puts $channel "chain $chain: [llength $members] flops, scan_in\[$chain\] -> [[lindex $members 0] getName] ... [[lindex $members end] getName] -> scan_out\[$chain\]"
  foreach flop $members {
    puts $channel "  [$flop getName]"
  }
}
close $channel
puts "scan: [llength $flops] flops in $chain_count chains"
