# SUPPLY NETS
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# CORE GRID
# Rails on M1 and M2 under every row, vertical M5 and horizontal M6 straps
# in pairs every 2.7 um (10 rows). The lane's grid ends on M6, and every M6
# strap is a pin, so the top can land its M7 straps anywhere along the lane.
# The pitch is set by static drop, not by current: each two-cut via between
# the straps, and onto the SRAMs' M4 stripes, has about 6 ohms, so the drop
# beside the SRAMs and at the small reference memory falls only with more
# crossings. A pitch of 5.4 um left 1.2% there against the lane's 0.5%.
define_pdn_grid -name core -voltage_domains CORE -pins $::env(TOP_SUPPLY_LAYER)
add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins

# The M5 pairs are set so that a VDD strap, the second of each pair, runs
# over the middle of the reference memory, and a VSS strap 0.192 um west of
# it. That memory draws about 5 mA through eight narrow M4 stripes in 6 um of
# height, and sign-off takes a macro's current at its middle.
set reference NULL
foreach inst [[ord::get_db_block] getInsts] {
  if {[[$inst getMaster] getName] eq "fakeram7_64x28"} {
    set reference $inst
  }
}
set box [$reference getBBox]
set middle [expr {([ord::dbu_to_microns [$box xMin]] + [ord::dbu_to_microns [$box xMax]]) / 2.0}]
set m5_offset [format %.3f [expr {fmod($middle - 0.192, 2.7)}]]
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 2.7 -offset $m5_offset
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 2.7 -offset 0.513
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

# MACRO GRID
# The fakerams carry their supplies on M4 stripes across their whole width.
# The core's M5 straps pass over them and drop vias onto those stripes.
define_pdn_grid -name macros -macro -default -voltage_domains CORE -halo {1.0 1.0 1.0 1.0}
add_pdn_connect -grid macros -layers {M4 M5}

pdngen
