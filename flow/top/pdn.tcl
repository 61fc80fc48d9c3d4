source [file join [file dirname [info script]] load.tcl]

# SUPPLY NETS
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# TOP GRID
# The M9 straps are the block's supply pins, where the chip's grid lands.
define_pdn_grid -name top -voltage_domains CORE -pins M9
add_pdn_stripe -grid top -layer M1 -width $rail_width -followpins
add_pdn_stripe -grid top -layer M2 -width $rail_width -followpins
foreach {layer strap} [list M5 $m5_strap M6 $m6_strap M7 $m7_strap M8 $m8_strap M9 $m9_strap] {
  lassign $strap width pitch offset
  add_pdn_stripe -grid top -layer $layer -width $width -pitch $pitch -offset $offset
}

# Cut pitches keep the via arrays of the upper layers at the deck's spacing.
add_pdn_connect -grid top -layers {M1 M2}
add_pdn_connect -grid top -layers {M2 M5}
add_pdn_connect -grid top -layers {M5 M6}
add_pdn_connect -grid top -layers {M6 M7} -cut_pitch {0.08 0.08}
add_pdn_connect -grid top -layers {M7 M8}
add_pdn_connect -grid top -layers {M8 M9} -cut_pitch {0.114 0.114}

# LANE STRAPS
# Each lane brings its supply up to M6 straps, and the top's M7 straps land on
# them where they cross.
define_pdn_grid -name lanes -macro -cells $lane_master -voltage_domains CORE \
  -halo [list $lane_halo $lane_halo $lane_halo $lane_halo]
add_pdn_connect -grid lanes -layers {M6 M7} -cut_pitch {0.08 0.08}

pdngen

# PINS CLEAR OF THE GRID
# A pin that the straps or their via stacks at the die edge come within
# spacing of moves along its edge to the nearest track where nothing does.
proc supply_shapes {} {
  set shapes {}
  foreach net {VDD VSS} {
    foreach swire [[[ord::get_db_block] findNet $net] getSWires] {
      foreach sbox [$swire getWires] {
        if {[$sbox isVia]} {
          set via [$sbox getTechVia]
          if {$via eq "NULL"} {
            set via [$sbox getBlockVia]
          }
          set layers [list [[$via getBottomLayer] getName] [[$via getTopLayer] getName]]
        } else {
          set layers [list [[$sbox getTechLayer] getName]]
        }
        foreach layer $layers {
          dict lappend shapes $layer [list [$sbox xMin] [$sbox yMin] [$sbox xMax] [$sbox yMax]]
        }
      }
    }
  }
  return $shapes
}

proc box_clear {box boxes} {
  lassign $box x1 y1 x2 y2
  foreach other $boxes {
    lassign $other ox1 oy1 ox2 oy2
    if {$x2 > $ox1 && $x1 < $ox2 && $y2 > $oy1 && $y1 < $oy2} {
      return 0
    }
  }
  return 1
}

proc bloated {box margin} {
  lassign $box x1 y1 x2 y2
  list [expr {$x1 - $margin}] [expr {$y1 - $margin}] [expr {$x2 + $margin}] [expr {$y2 + $margin}]
}

proc clear_pins_of_grid {margin} {
  set block [ord::get_db_block]
  set tech [ord::get_db_tech]
  set bloat [ord::microns_to_dbu $margin]
  set shapes [supply_shapes]
  set pin_boxes {}
  foreach bterm [$block getBTerms] {
    foreach bpin [$bterm getBPins] {
      foreach box [$bpin getBoxes] {
        dict lappend pin_boxes [[$box getTechLayer] getName] [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      }
    }
  }
  set die [$block getDieArea]
  set moved 0
  foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} {
      continue
    }
    foreach bpin [$bterm getBPins] {
      foreach box [$bpin getBoxes] {
        set layer [[$box getTechLayer] getName]
        set current [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        set supply [expr {[dict exists $shapes $layer] ? [dict get $shapes $layer] : {}}]
        if {[box_clear [bloated $current $bloat] $supply]} {
          continue
        }
        set tech_layer [$tech findLayer $layer]
        set grid [$block findTrackGrid $tech_layer]
        set vertical [expr {[$tech_layer getDirection] eq "VERTICAL"}]
        set tracks [expr {$vertical ? [$grid getGridX] : [$grid getGridY]}]
        lassign $current x1 y1 x2 y2
        set along [expr {$vertical ? ($x1 + $x2) / 2 : ($y1 + $y2) / 2}]
        set half [expr {$vertical ? ($x2 - $x1) / 2 : ($y2 - $y1) / 2}]
        set others [lsearch -all -inline -not -exact [dict get $pin_boxes $layer] $current]
        set best {}
        foreach track [lsort -command [list apply {{along a b} {expr {abs($a - $along) - abs($b - $along)}}} $along] $tracks] {
          if {abs($track - $along) > [ord::microns_to_dbu 8.0]} {
            break
          }
          set candidate [expr {$vertical ? [list [expr {$track - $half}] $y1 [expr {$track + $half}] $y2] \
                                         : [list $x1 [expr {$track - $half}] $x2 [expr {$track + $half}]]}]
          if {[box_clear [bloated $candidate $bloat] $supply] && [box_clear [bloated $candidate 10] $others]} {
            set best $candidate
            break
          }
        }
        if {$best eq {}} {
          error "pin [$bterm getName] on $layer has no free track near it"
        }
        lassign $best nx1 ny1 nx2 ny2
        odb::dbBox_destroy $box
        odb::dbBox_create $bpin $tech_layer $nx1 $ny1 $nx2 $ny2
        dict set pin_boxes $layer [concat $others [list $best]]
        incr moved
      }
    }
  }
  puts "pins moved clear of the grid: $moved"
}
clear_pins_of_grid 0.25

# Every lane must reach both nets, and each net must be one connected grid.
foreach inst [lane_instances] {
  foreach net {VDD VSS} {
    set iterm [$inst findITerm $net]
    if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
      error "[$inst getName] has no $net connection"
    }
  }
}
foreach net {VDD VSS} {
  check_power_grid -net $net -error_file $::env(STAGE_REPORT_DIR)/2_2_grid_$net.rpt
}

write_stage
