# TOP WITH THE CHANGED LANES
# The handed-over top's routed layout, read against the changed lane's
# abstract and timing view in place of the base lane's, is written as a
# layout of its own. Nothing of the top is changed.
set ::clock_tree_built 1
source [file join [file dirname [file normalize [info script]]] .. flow top load.tcl]

# LANE INSTANCES
# The four copies must stand where the floorplan puts them, on the changed
# lane's master.
set lanes [lane_instances]
if {[llength $lanes] != [llength [dict keys $lane_places]]} {
  error "change: [llength $lanes] lane instances in $::env(STAGE_INPUT)"
}
foreach inst $lanes {
  set name [$inst getName]
  if {![dict exists $lane_places $name]} {
    error "change: $name is no lane place of the floorplan"
  }
  lassign [dict get $lane_places $name] x y orient
  lassign [$inst getLocation] inst_x inst_y
  if {$inst_x != [microns $x] || $inst_y != [microns $y] || [$inst getOrient] ne $orient} {
    error "change: $name stands at [ord::dbu_to_microns $inst_x] [ord::dbu_to_microns $inst_y] [$inst getOrient]"
  }
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] eq "SIGNAL" && [$iterm getNet] eq "NULL"} {
      error "change: $name/[[$iterm getMTerm] getName] is on no net"
    }
  }
  puts [format "change: %-8s %s at %s %s %s" $name [[$inst getMaster] getName] $x $y $orient]
}

# OUTPUTS
write_db [file rootname $::env(STAGE_OUTPUT)].odb
write_verilog -remove_cells [get_lib_cells -quiet {*/FILLER* */DECAP* */TAPCELL*}] [file rootname $::env(STAGE_OUTPUT)].v
write_stage
