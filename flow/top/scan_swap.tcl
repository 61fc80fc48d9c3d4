source [file join [file dirname [info script]] load.tcl]

# SCAN FLOP SWAP
# Each plain flop of the top becomes its scan twin in place, with the same name
# and connections, and its scan enable on the scan_en port. The scan inputs
# stay open until the chains are stitched after global placement. The reset
# synchronizers keep plain flops.
set db [ord::get_db]
set scan_enable [[$block findBTerm scan_en] getNet]
set swapped 0
set kept 0
foreach inst [$block getInsts] {
  set plain [[$inst getMaster] getName]
  if {![dict exists $scan_pairs $plain]} {
    continue
  }
  set name [$inst getName]
  set unswapped 0
  foreach pattern $scan_unswapped {
    if {[string match $pattern $name]} {
      set unswapped 1
    }
  }
  if {$unswapped} {
    incr kept
    continue
  }
  set connections {}
  foreach iterm [$inst getITerms] {
    if {[$iterm getNet] ne "NULL"} {
      dict set connections [[$iterm getMTerm] getName] [$iterm getNet]
    }
  }
  set group [$inst getGroup]
  odb::dbInst_destroy $inst
  set scan [odb::dbInst_create $block [$db findMaster [dict get $scan_pairs $plain]] $name]
  dict for {pin net} $connections {
    [$scan findITerm $pin] connect $net
  }
  [$scan findITerm SE] connect $scan_enable
  if {$group ne "NULL"} {
    $group addInst $scan
  }
  incr swapped
}
puts "scan swap: $swapped flops swapped, $kept synchronizer flops kept"
if {$swapped == 0} {
  error "no flop was swapped"
}

# A plain flop outside the reset synchronizers would stay off the chains.
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[regexp {^(DFF|DHL|DLL)} [[$inst getMaster] getName]] &&
      ![llength [lmap pattern $scan_unswapped { expr {[string match $pattern $name] ? 1 : [continue]} }]]} {
    error "flop $name ([[$inst getMaster] getName]) has no scan twin"
  }
}

write_stage
