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
