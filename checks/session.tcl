# CHECK SESSION
# Settings and inputs come from the environment. Each check sets check_name
# before it sources this file, for its messages.
proc setting {name} {
  if {![info exists ::env($name)] || [string trim $::env($name)] eq ""} {
    error "$::check_name: $name is not set"
  }
  return [string trim $::env($name)]
}

proc input_file {path} {
  if {![file isfile $path] || [file size $path] == 0} {
    error "$::check_name: missing or empty input $path"
  }
  return $path
}

# The four lane copies of a linked top, whose modules keep apart under names
# of their own (rdr_lane, rdr_lane_u_lane1 and so on)
proc lane_instances {top_netlist} {
  set lanes {}
  foreach cell [get_cells -quiet -filter "is_hierarchical == 1" *] {
    if {[string match rdr_lane* [get_property $cell ref_name]] && [string first / [get_full_name $cell]] < 0} {
      lappend lanes [get_full_name $cell]
    }
  }
  set lanes [lsort $lanes]
  if {[llength $lanes] != 4} {
    error "$::check_name: expected four rdr_lane instances in $top_netlist, found [llength $lanes] ($lanes)"
  }
  return $lanes
}
