set_thread_count $::env(THREADS)

foreach lef $::env(VIEW_LEF_FILES) {
  read_lef $lef
}
read_def $::env(VIEW_DEF)

# PARASITICS
# The top's own nets only. The lanes are abstracts here and hand over their
# own parasitics.
if {[info exists ::env(VIEW_EXTRACT)]} {
  extract_parasitics -ext_model_file $::env(VIEW_RULES)
  write_spef $::env(VIEW_SPEF)
}

# TIMING VIEW
# One corner a session, with the lanes' views of the same corner, so that no
# arc carries another corner's delays. The constraints have no driving cells,
# so no port arc carries the clock driver's delay either.
foreach lib $::env(VIEW_LIBS) {
  read_liberty $lib
}
set ::clock_tree_built 1
read_sdc $::env(VIEW_SDC)
set_propagated_clock [all_clocks]
read_spef $::env(VIEW_SPEF)
write_timing_model -library_name calcite_rdr_$::env(VIEW_CORNER) $::env(VIEW_LIB)

# ABSTRACT
# Every layer that the top uses is blocked over the whole outline, but for the
# process monitor's keep-out on the layers that it keeps clear, where the chip
# places the monitor. The M8 and M9 mesh crosses the keep-out.
if {[info exists ::env(VIEW_ABSTRACT)]} {
  source [file join [file dirname [info script]] settings.tcl]
  write_abstract_lef -bloat_occupied_layers $::env(VIEW_ABSTRACT)

  set file [open $::env(VIEW_ABSTRACT)]
  set lines [split [read $file] "\n"]
  close $file
  lassign $keepout_box kx1 ky1 kx2 ky2
  set cut_layers {}
  set layer ""
  set in_obs 0
  set result {}
  foreach line $lines {
    if {[regexp {^\s*OBS\s*$} $line]} {
      set in_obs 1
    } elseif {$in_obs && [regexp {^\s*END\s*$} $line]} {
      set in_obs 0
    } elseif {$in_obs && [regexp {^\s*LAYER\s+(\S+)\s*;} $line -> layer]} {
    } elseif {$in_obs && $layer ni {M8 M9} \
              && [regexp {^(\s*)RECT\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)\s*;} $line -> indent x1 y1 x2 y2]} {
      if {!($x1 <= $kx1 && $y1 <= $ky1 && $x2 >= $kx2 && $y2 >= $ky2)} {
        error "obstruction on $layer does not cover the keep-out: $line"
      }
      foreach rect [list [list $x1 $y1 $kx1 $y2] [list $kx2 $y1 $x2 $y2] \
                         [list $kx1 $y1 $kx2 $ky1] [list $kx1 $ky2 $kx2 $y2]] {
        lappend result "${indent}RECT  [join $rect { }] ;"
      }
      lappend cut_layers $layer
      continue
    }
    lappend result $line
  }
  foreach layer $keepout_layers {
    if {$layer ni $cut_layers} {
      error "abstract has no obstruction on $layer to cut the keep-out from"
    }
  }
  set file [open $::env(VIEW_ABSTRACT) w]
  puts -nonewline $file [join $result "\n"]
  close $file
  puts "keep-out cut from the obstructions on: $cut_layers"
}
