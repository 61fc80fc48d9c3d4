# SPARE CELL ISLANDS
# Sourced after placement and repair, before legalisation, with spare_mix, spare_vt, spare_reach,
# spare_dense, spare_dense_reach and spare_tie_fanout set. Islands are seeded
# on a grid of the reach over the placed logic, one at the centroid of each
# grid square that holds logic, and more are added at the logic cell
# farthest from every island until all logic lies within the reach, and all
# cells of the dense groups within the dense reach. Distances are Manhattan,
# from cell centre to island centre.
set block [ord::get_db_block]
set db [ord::get_db]
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]

# LOGIC CELLS
set xs {}
set ys {}
set dense_index {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || ![string match CORE* [$master getType]] || [$master getType] in {CORE_SPACER CORE_WELLTAP}} {
    continue
  }
  if {[string match FILLER* [$master getName]] || [string match DECAP* [$master getName]]} {
    continue
  }
  set box [$inst getBBox]
  lappend xs [expr {([$box xMin] + [$box xMax]) / 2}]
  lappend ys [expr {([$box yMin] + [$box yMax]) / 2}]
  set name [string map {\\ ""} [$inst getName]]
  foreach pattern $spare_dense {
    if {[string match $pattern $name]} {
      lappend dense_index [expr {[llength $xs] - 1}]
      break
    }
  }
}
set cell_count [llength $xs]
if {$cell_count == 0} {
  error "spares: no placed logic cells"
}

# GRID SEEDS
set reach [ord::microns_to_dbu [expr {1.25 * $spare_reach}]]
set squares [dict create]
for {set i 0} {$i < $cell_count} {incr i} {
  set key [expr {[lindex $xs $i] / $reach}],[expr {[lindex $ys $i] / $reach}]
  dict lappend squares $key $i
}
set islands {}
foreach key [lsort [dict keys $squares]] {
  set members [dict get $squares $key]
  set sum_x 0
  set sum_y 0
  foreach i $members {
    incr sum_x [lindex $xs $i]
    incr sum_y [lindex $ys $i]
  }
  lappend islands [list [expr {$sum_x / [llength $members]}] [expr {$sum_y / [llength $members]}]]
}

# FARTHEST CELLS
# Each cell keeps its distance to the nearest island, updated per new island.
set nearest [lrepeat $cell_count [expr {1 << 40}]]
proc spare_distances {island} {
  upvar xs xs ys ys nearest nearest cell_count cell_count
  lassign $island ix iy
  for {set i 0} {$i < $cell_count} {incr i} {
    set distance [expr {abs([lindex $xs $i] - $ix) + abs([lindex $ys $i] - $iy)}]
    if {$distance < [lindex $nearest $i]} {
      lset nearest $i $distance
    }
  }
}
foreach island $islands {
  spare_distances $island
}
set added [dict create grid [llength $islands]]
foreach {group limit} [list all $spare_reach dense $spare_dense_reach] {
  set limit [ord::microns_to_dbu [expr {0.9 * $limit}]]
  set members $dense_index
  if {$group eq "all"} {
    set members {}
    for {set i 0} {$i < $cell_count} {incr i} {
      lappend members $i
    }
  }
  while {1} {
    set worst -1
    set worst_distance 0
    foreach i $members {
      if {[lindex $nearest $i] > $worst_distance} {
        set worst $i
        set worst_distance [lindex $nearest $i]
      }
    }
    if {$worst < 0 || $worst_distance <= $limit} {
      break
    }
    set island [list [lindex $xs $worst] [lindex $ys $worst]]
    lappend islands $island
    spare_distances $island
    dict incr added $group
  }
}

# ISLAND CELLS
# Each island's cells are set down in two rows around its centre and
# legalised with the rest. Every input is tied low through the island's tie
# cells, and every output is left open.
set island_number 0
set spare_cells 0
foreach island $islands {
  lassign $island ix iy
  set label [format "spare_%03d" $island_number]
  set cells {}
  foreach kind $spare_mix {
    set master [$db findMaster ${kind}_ASAP7_75t_$spare_vt]
    if {$master eq "NULL"} {
      error "spares: no cell $kind in flavour $spare_vt"
    }
    set count [expr {[llength [lsearch -all -glob $cells "${label}_${kind}_*"]]}]
    set inst [odb::dbInst_create $block $master ${label}_${kind}_$count]
    lappend cells [$inst getName]
  }
  set inputs {}
  foreach name $cells {
    set inst [$block findInst $name]
    foreach iterm [$inst getITerms] {
      if {[$iterm isInputSignal]} {
        lappend inputs $iterm
      }
    }
  }
  set tie_master [$db findMaster TIELOx1_ASAP7_75t_$spare_vt]
  set tie_count [expr {([llength $inputs] + $spare_tie_fanout - 1) / $spare_tie_fanout}]
  for {set t 0} {$t < $tie_count} {incr t} {
    set tie [odb::dbInst_create $block $tie_master ${label}_tie_$t]
    set net [odb::dbNet_create $block ${label}_low_$t]
    $net setSigType SIGNAL
    [$tie findITerm L] connect $net
    foreach iterm [lrange $inputs [expr {$t * $spare_tie_fanout}] [expr {($t + 1) * $spare_tie_fanout - 1}]] {
      $iterm connect $net
    }
    lappend cells [$tie getName]
  }

  set widths [lmap name $cells {[[$block findInst $name] getMaster] getWidth}]
  set half [expr {[tcl::mathop::+ {*}$widths] / 2}]
  set x [expr {$ix - $half / 2}]
  set y [expr {($iy / $row_height) * $row_height}]
  set start $x
  foreach name $cells width $widths {
    if {$x - $start > $half} {
      set x $start
      incr y $row_height
    }
    set inst [$block findInst $name]
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
    incr x $width
    incr spare_cells
  }
  incr island_number
}
puts "spares: $island_number islands ($added), $spare_cells cells with ties, over $cell_count logic cells"

# Repair, sizing and buffering leave the spares and their ties alone.
set_dont_touch [get_cells spare_*]
set_dont_touch [get_nets spare_*]
