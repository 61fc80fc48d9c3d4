# INPUTS
set flow_dir [file dirname [file normalize [info script]]]
source $flow_dir/settings.tcl
if {[info exists ::env(TOP_GRADE_SETTINGS)]} {
  source $::env(TOP_GRADE_SETTINGS)
}
set_thread_count $::env(THREADS)

foreach lef $::env(TOP_LEF_FILES) {
  read_lef $lef
}
# Stages from the clock tree on time the fast corner too, for hold.
if {[info exists ::env(TOP_FAST_LIB_FILES)]} {
  define_corners slow fast
  foreach lib $::env(TOP_LIB_FILES) {
    read_liberty -corner slow $lib
  }
  foreach lib $::env(TOP_FAST_LIB_FILES) {
    read_liberty -corner fast $lib
  }
} else {
  foreach lib $::env(TOP_LIB_FILES) {
    read_liberty $lib
  }
}

if {[file extension $::env(STAGE_INPUT)] eq ".def"} {
  read_def $::env(STAGE_INPUT)
} else {
  read_verilog $::env(STAGE_INPUT)
  link_design calcite_rdr
}

# The scan enable is left free in the flow, so that repair buffers its tree
# and times the shift paths for hold. Sign-off's modes hold it by case
# analysis.
proc free_scan_enable {} {
  unset_case_analysis [get_ports scan_en]
  set_false_path -from [get_ports scan_en]
}

read_sdc $::env(TOP_SDC)
free_scan_enable

# The spare cells and their ties stay as placed through every repair. The
# stages pass DEF, which does not carry the setting, so each sets it again.
if {[llength [get_cells -quiet spare_*]]} {
  set_dont_touch [get_cells spare_*]
  set_dont_touch [get_nets spare_*]
}
source $::env(PLATFORM_DIR)/setRC.tcl

# LANE CLOCK LATENCY BEFORE THE TREE
# The lane's timing view counts its own clock tree into every arc from its
# clock pin, and the top's tree will clock the lane that much ahead of the
# top's registers. With ideal clocks the lane pins get that lead as latency,
# taken from the view's clock tree paths, so that paths across the lane
# boundary are timed as they will be after the tree.
proc lane_tree_latency {} {
  set text [read [set channel [open [lindex $::env(TOP_LIB_FILES) end]]]]
  close $channel
  set total 0.0
  set count 0
  foreach {match value} [regexp -all -inline {clock_tree_path;\s*cell_rise\(\w+\)\s*\{\s*values\("([-0-9.]+)} $text] {
    set total [expr {$total + $value}]
    incr count
  }
  if {$count == 0} {
    return 0.0
  }
  return [expr {$total / $count}]
}

if {!([info exists ::clock_tree_built] && $::clock_tree_built)} {
  set lane_latency [lane_tree_latency]
  puts [format "lane clock tree latency %.1f ps" $lane_latency]
  if {$lane_latency > 0} {
    set_clock_latency [expr {-$lane_latency}] [get_pins -of_objects [get_cells -filter "ref_name == $lane_master"] -filter "name == clk"]
  }
}

set block [ord::get_db_block]
set tech [ord::get_db_tech]

proc lane_instances {} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] eq $::lane_master} {
      lappend found $inst
    }
  }
  return [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $found]
}

proc microns {value} {
  ord::microns_to_dbu $value
}

proc write_stage {} {
  write_def $::env(STAGE_OUTPUT)
  puts "wrote $::env(STAGE_OUTPUT)"
}

# FREE CELLS INTO FENCES
# The fences cover the spines and the north region, and the legaliser keeps
# every cell outside a group out of them, so ports' buffers, repair buffers
# and the clock tree's cells would go to the channel between the pairs. Each
# such cell joins the fence that it stands in, or the nearest one when it
# stands over a lane, unless the channel is nearer.
proc box_distance {x y box} {
  lassign $box x1 y1 x2 y2
  set dx [expr {$x < $x1 ? $x1 - $x : ($x > $x2 ? $x - $x2 : 0)}]
  set dy [expr {$y < $y1 ? $y1 - $y : ($y > $y2 ? $y - $y2 : 0)}]
  return [expr {$dx + $dy}]
}

proc adopt_free_cells {} {
  set block [ord::get_db_block]
  set places {}
  foreach region [$block getRegions] {
    foreach box [$region getBoundaries] {
      lappend places [list [$region getName] [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]]
    }
  }
  foreach box $::free_boxes {
    lappend places [list {} [lmap value $box {microns $value}]]
  }
  set adopted 0
  foreach inst [$block getInsts] {
    if {[$inst getGroup] ne "NULL" || [$inst isBlock] || [$inst isFixed]} {
      continue
    }
    lassign [$inst getLocation] x y
    set x [expr {$x + [[$inst getMaster] getWidth] / 2}]
    set y [expr {$y + [[$inst getMaster] getHeight] / 2}]
    set best {}
    set best_distance {}
    foreach place $places {
      lassign $place name box
      set distance [box_distance $x $y $box]
      if {$best_distance eq {} || $distance < $best_distance} {
        set best $name
        set best_distance $distance
      }
    }
    if {$best ne {}} {
      [$block findGroup $best] addInst $inst
      incr adopted
    }
  }
  puts "cells joined to fences: $adopted"
}

# SUPPLY CONNECTIONS
# Cells added after the power grid (the tree, repair buffers, fill) get their
# supply pins tied here.
proc connect_supplies {} {
  add_global_connection -net VDD -pin_pattern {^VDD$} -power
  add_global_connection -net VSS -pin_pattern {^VSS$} -ground
  global_connect
}
