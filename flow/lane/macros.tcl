# MACRO COLUMNS
# West orientation of the lane, ports on the east edge. From west to east:
# two stack banks (pins east), the 22 um update channel, two stack banks
# (pins west), 4 um, four tile-buffer banks (pins east), then the logic
# region with the reference memory in its south-east corner (pins west).
# Columns stand on the south core edge. Stacked banks keep 0.96 um apart,
# so neighbouring supply stripes on M4 keep their spacing, and every macro
# origin stays on the 48 nm grid of the M4 pin tracks.

set core [[ord::get_db_block] getCoreArea]
set core_west [ord::dbu_to_microns [$core xMin]]
set core_south [ord::dbu_to_microns [$core yMin]]
set core_east [ord::dbu_to_microns [$core xMax]]

set stack_channel 22.0
set column_gap 4.0
set stack_pitch 84.96
set tile_pitch 42.96

proc macros_of {master} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] eq $master} {
      lappend found [$inst getName]
    }
  }
  return [lsort -dictionary $found]
}

proc macro_width {master} {
  ord::dbu_to_microns [[[ord::get_db] findMaster $master] getWidth]
}

set stack_banks [macros_of fakeram_256x128]
set tile_banks [macros_of fakeram_256x64]
set reference [macros_of fakeram7_64x28]
if {[llength $stack_banks] != 4 || [llength $tile_banks] != 4 || [llength $reference] != 1} {
  error "the lane needs 4 stack banks, 4 tile banks and 1 reference memory; found [llength $stack_banks], [llength $tile_banks], [llength $reference]"
}

set stack_width [macro_width fakeram_256x128]
set tile_width [macro_width fakeram_256x64]
set reference_width [macro_width fakeram7_64x28]

# Column 1: stack banks 0 and 1
set column_x $core_west
foreach bank [lrange $stack_banks 0 1] row {0 1} {
  place_macro -macro_name $bank -location [list $column_x [expr {$core_south + $row * $stack_pitch}]] -orientation MY -exact
}

# Column 3: stack banks 2 and 3, across the update channel
set column_x [expr {$column_x + $stack_width + $stack_channel}]
foreach bank [lrange $stack_banks 2 3] row {0 1} {
  place_macro -macro_name $bank -location [list $column_x [expr {$core_south + $row * $stack_pitch}]] -orientation R0 -exact
}

# Column 4: tile banks 0 to 3
set column_x [expr {$column_x + $stack_width + $column_gap}]
foreach bank $tile_banks row {0 1 2 3} {
  place_macro -macro_name $bank -location [list $column_x [expr {$core_south + $row * $tile_pitch}]] -orientation MY -exact
}
set logic_west [expr {$column_x + $tile_width}]

# Reference memory
set reference_x [expr {floor(($core_east - $reference_width) * 1000) / 1000.0}]
place_macro -macro_name [lindex $reference 0] -location [list $reference_x $core_south] -orientation R0 -exact

foreach inst [concat $stack_banks $tile_banks $reference] {
  [[ord::get_db_block] findInst $inst] setPlacementStatus FIRM
}
