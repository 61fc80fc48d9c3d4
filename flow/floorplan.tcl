source flow/common.tcl
source flow/checks.tcl

read_lefs
read_libraries
read_verilog $build/1_synth.v
link_design $::env(DESIGN_TOP)

# OUTLINE
initialize_floorplan -die_area $::env(DIE_AREA) -core_area $::env(CORE_AREA) -site $::env(SITE)
source $::env(TRACKS_TCL)

# SCAN
# Flops are swapped before the constraints are read, so that timing sees the
# scan flops from the start.
source flow/scan_replace.tcl
read_constraints $::env(SDC_FUNC)
set_wire_estimates

# MACROS
source $::env(LEVEL_DIR)/macros.tcl
check_macros 2_floorplan

# TAPS
# Taps every 25 um keep each cell within the kit's 30 um of one. Rows within
# 1 um of a macro are cut, and row pieces under 10 um are dropped, which
# closes the gaps between stacked banks and the 4 um between columns 3 and 4
# to cells.
tapcell -distance 25 -tapcell_master $::env(TAP_CELL) -endcap_master $::env(TAP_CELL) \
  -halo_width_x 1.0 -halo_width_y 1.0 -row_min_width 10

# POWER GRID
source $::env(LEVEL_DIR)/power_grid.tcl

# PINS
source $::env(LEVEL_DIR)/pins.tcl

# Scan inputs stay open until the chains are stitched, so unconstrained
# endpoints are checked after placement.
check_constraints 2_floorplan -no_clock -no_input_delay -no_output_delay -multiple_clock -loops -generated_clocks
check_supplies 2_floorplan
report_design_area > $reports/2_floorplan_area.rpt
write_stage 2_floorplan
