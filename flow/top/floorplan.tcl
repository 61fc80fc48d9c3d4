source [file join [file dirname [info script]] load.tcl]

# DIE, CORE AND ROWS
# The core fills the die, because the lanes stand flush with the die edges.
initialize_floorplan -die_area $die_area -core_area $die_area -site $site_name
source $::env(PLATFORM_DIR)/openRoad/make_tracks.tcl

# LANES
set lanes [lane_instances]
if {[llength $lanes] != [dict size $lane_places]} {
  error "expected [dict size $lane_places] instances of $lane_master, found [llength $lanes]"
}
foreach inst $lanes {
  set name [$inst getName]
  lassign [dict get $lane_places $name] x y orientation
  place_macro -macro_name $name -location [list $x $y] -orientation $orientation -exact
  $inst setPlacementStatus FIRM
  set box [$inst getBBox]
  puts [format "%s %s at %.3f %.3f %.3f %.3f" $name $orientation \
    [ord::dbu_to_microns [$box xMin]] [ord::dbu_to_microns [$box yMin]] \
    [ord::dbu_to_microns [$box xMax]] [ord::dbu_to_microns [$box yMax]]]
}

# PROCESS MONITOR KEEP-OUT
lassign $keepout_box x1 y1 x2 y2
create_blockage -region $keepout_box
foreach layer $keepout_layers {
  odb::dbObstruction_create $block [$tech findLayer $layer] \
    [microns $x1] [microns $y1] [microns $x2] [microns $y2]
}

# Area without a route to the spines
create_blockage -region $unused_box

# ROW CUTS
cut_rows -halo_width_x $lane_halo -halo_width_y $lane_halo -row_min_width 0

# Rows through the keep-out lose the part inside it, and the blocked area
# east of the south-east lane loses its rows.
proc cut_rows_in_box {box} {
  lassign [lmap value $box {microns $value}] bx1 by1 bx2 by2
  set block [ord::get_db_block]
  foreach row [$block getRows] {
    set rbox [$row getBBox]
    if {[$rbox yMax] <= $by1 || [$rbox yMin] >= $by2 || [$rbox xMax] <= $bx1 || [$rbox xMin] >= $bx2} {
      continue
    }
    set name [$row getName]
    set site [$row getSite]
    set orient [$row getOrient]
    set step [$site getWidth]
    set x_left [$rbox xMin]
    set x_right [$rbox xMax]
    set y [$rbox yMin]
    odb::dbRow_destroy $row
    set left_sites [expr {($bx1 - $x_left) / $step}]
    if {$left_sites > 0} {
      odb::dbRow_create $block ${name}_west $site $x_left $y $orient HORIZONTAL $left_sites $step
    }
    set start [expr {$x_left + int(ceil(double($bx2 - $x_left) / $step)) * $step}]
    set right_sites [expr {($x_right - $start) / $step}]
    if {$right_sites > 0} {
      odb::dbRow_create $block ${name}_east $site $start $y $orient HORIZONTAL $right_sites $step
    }
  }
}
cut_rows_in_box $keepout_box
cut_rows_in_box $unused_box

# TAPS
tapcell -distance $tap_distance -tapcell_master $tap_master -endcap_master $tap_master \
  -halo_width_x $lane_halo -halo_width_y $lane_halo -row_min_width 0

# PINS
proc track_near {layer value} {
  set grid [[ord::get_db_block] findTrackGrid [[ord::get_db_tech] findLayer $layer]]
  set direction [[[ord::get_db_tech] findLayer $layer] getDirection]
  set tracks [expr {$direction eq "VERTICAL" ? [$grid getGridX] : [$grid getGridY]}]
  set target [microns $value]
  set best [lindex $tracks 0]
  foreach track $tracks {
    if {abs($track - $target) < abs($best - $target)} {
      set best $track
    }
  }
  ord::dbu_to_microns $best
}

proc place_edge_pins {ports edge span layers} {
  lassign $::die_area die_x1 die_y1 die_x2 die_y2
  lassign $span low high
  set count [llength $ports]
  set step [expr {($high - $low) / double($count)}]
  for {set i 0} {$i < $count} {incr i} {
    set port [lindex $ports $i]
    set layer [lindex $layers [expr {$i % [llength $layers]}]]
    set width [ord::dbu_to_microns [[[ord::get_db_tech] findLayer $layer] getWidth]]
    set along [track_near $layer [expr {$low + ($i + 0.5) * $step}]]
    switch $edge {
      south { set location [list $along $die_y1]; set size [list $width 0.4] }
      north { set location [list $along $die_y2]; set size [list $width 0.4] }
      west  { set location [list $die_x1 $along]; set size [list 0.4 $width] }
      east  { set location [list $die_x2 $along]; set size [list 0.4 $width] }
    }
    place_pin -pin_name $port -layer $layer -location $location -pin_size $size -force_to_die_boundary -placed_status
  }
}

proc bus {name width} {
  set bits {}
  for {set i 0} {$i < $width} {incr i} {
    lappend bits "$name\[$i\]"
  }
  return $bits
}

proc bus_range {name low high} {
  set bits {}
  for {set i $low} {$i <= $high} {incr i} {
    lappend bits "$name\[$i\]"
  }
  return $bits
}

# Ingress on the south edge of the south spine. The bits of the west lanes
# (0 and 2) lie on the west half, those of the east lanes on the east half,
# and the handshake and header in the middle.
set ingress [concat \
  [bus_range in_data 0 31] [bus_range in_data 64 95] \
  in_valid in_ready in_first [bus in_header 29] \
  [bus_range in_data 32 63] [bus_range in_data 96 127]]
place_edge_pins $ingress south $ingress_span $ingress_layers

# Egress, AXI4-Lite and its clock and reset on the north edge above the top's
# own region. axi_clk and axi_rst_n serve only the logic there.
set north_ports [concat \
  out_valid out_ready [bus out_data 64] \
  axi_clk axi_rst_n \
  s_axil_awvalid s_axil_awready [bus s_axil_awaddr 12] \
  s_axil_wvalid s_axil_wready [bus s_axil_wdata 32] [bus s_axil_wstrb 4] \
  s_axil_bvalid s_axil_bready [bus s_axil_bresp 2] \
  s_axil_arvalid s_axil_arready [bus s_axil_araddr 12] \
  s_axil_rvalid s_axil_rready [bus s_axil_rdata 32] [bus s_axil_rresp 2]]
place_edge_pins $north_ports north $north_span $north_layers

# The core clock and reset enter at the west end of the channel between the
# pairs, so that the trunk reaches the clock pins of both pairs over about the
# same length. Scan and test enter at the east end of the same channel, the
# only route from the east edge to the spines.
place_edge_pins {clk rst_n} west $clock_span $side_layers
place_edge_pins [concat scan_en test_mode [bus scan_in 10] [bus scan_out 10]] east $test_span $side_layers

# Every port must have a place.
foreach bterm [$block getBTerms] {
  if {[$bterm getFirstPinPlacementStatus] eq "NONE"} {
    error "port [$bterm getName] has no place"
  }
}

# FENCES
foreach {fence_name box prefixes} $fences {
  lassign [lmap value $box {microns $value}] fx1 fy1 fx2 fy2
  set region [odb::dbRegion_create $block $fence_name]
  odb::dbBox_create $region $fx1 $fy1 $fx2 $fy2
  $region setRegionType INCLUSIVE
  set group [odb::dbGroup_create $region $fence_name]
  set fenced 0
  foreach inst [$block getInsts] {
    set name [string map {\\ "" / .} [$inst getName]]
    foreach prefix $prefixes {
      if {[string equal -length [string length $prefix] $prefix $name] && [$inst getGroup] eq "NULL"} {
        $group addInst $inst
        incr fenced
        break
      }
    }
  }
  if {$fenced == 0} {
    error "fence $fence_name holds no instance of $prefixes"
  }
}

# Logic joins the fence of the registers that it alone feeds, so that each
# unit's next-state logic stays with its registers. Logic that feeds several
# fences, free registers, ports or lanes stays free.
proc fences_reached {inst} {
  global reached
  if {[dict exists $reached $inst]} {
    return [dict get $reached $inst]
  }
  dict set reached $inst free
  set found {}
  foreach output [$inst getITerms] {
    if {![$output isOutputSignal] || [$output getNet] eq "NULL"} {
      continue
    }
    set net [$output getNet]
    if {[llength [$net getBTerms]]} {
      lappend found free
    }
    foreach load [$net getITerms] {
      if {![$load isInputSignal] || [[$load getMTerm] getName] in {CLK SE SI}} {
        continue
      }
      set next [$load getInst]
      set group [$next getGroup]
      if {$group ne "NULL"} {
        lappend found [$group getName]
      } elseif {[$next isBlock] || [regexp {^(SDF|DFF|ASYNC)} [[$next getMaster] getName]]} {
        lappend found free
      } else {
        lappend found {*}[fences_reached $next]
      }
    }
  }
  set found [lsort -unique $found]
  dict set reached $inst $found
  return $found
}

set reached [dict create]
foreach inst [$block getInsts] {
  if {[$inst getGroup] ne "NULL" || [$inst isBlock] || [regexp {^(SDF|DFF|ASYNC|ICG|TAP)} [[$inst getMaster] getName]]} {
    continue
  }
  set found [fences_reached $inst]
  if {[llength $found] == 1 && $found ne "free"} {
    [$block findGroup $found] addInst $inst
  }
}
foreach group [$block getGroups] {
  puts "fence [$group getName]: [llength [$group getInsts]] instances"
}

write_stage
