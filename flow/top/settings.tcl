# FLOORPLAN
set die_area {0 0 314.01 386.37}
set site_name asap7sc7p5t

# Lane origins and orientations. The north pair sits on the common grid of
# the M4 and M6 tracks (0.192 um), so its pins and supply straps stay on
# track, 10.144 um above the south pair. The die's height is the next whole
# row above the north pair.
set lane_master rdr_lane
set lane_places {
  u_lane0 {0   0       R0}
  u_lane1 {148 0       MY}
  u_lane2 {0   198.144 R0}
  u_lane3 {178 198.144 MY}
}
set lane_halo 1.0

# Process monitor of the die, kept clear of cells and of every signal layer
set keepout_box {136 198 166 228}
set keepout_layers {M1 M2 M3 M4 M5 M6 M7}

# East of the south-east lane no lane stands and no route leaves but through
# the channel between the pairs, so it holds no cells.
set unused_box {284 0 314.01 188}

# Fences for the registers of the top's units, each beside the pins that it
# serves: the framer and station 0 at the ingress pins, station 1 at the south
# pair's pix_ pins, the merge's slices for the south pair at their cand_ pins,
# station 2 at the north pair's pix_ pins, and the registers, AXI4-Lite slave
# and merge next to the north pins. Logic follows its registers. A register
# joins the first fence that names a prefix of its name.
set fences {
  ingress    {136 0   148 60}     {u_framer. u_station0.}
  south_pair {136 60  148 125}    {u_station1.}
  south_cand {136 125 148 188}    {u_merge.g_lane[0]. u_merge.g_lane[1].}
  north_pair {136 228 178 303}    {u_station2.}
  north      {136 303 178 386.37} {u_regs. u_axil. u_merge. u_axi_reset.}
}

# Rows outside every fence, where cells that join no fence stay: the channel
# between the pairs and the north spine beside the keep-out
set free_boxes {
  {0   188 314.01 198}
  {166 198 178    228}
}

set tap_master TAPCELL_ASAP7_75t_L
set tap_distance 25

# PINS
# Each group is laid along one edge segment in the order given, cycling
# through the layers so that neighbours on one layer keep several tracks.
set ingress_span {136.5 147.5}
set ingress_layers {M3 M5 M7}
set north_span {137 177}
set north_layers {M5 M7}
set clock_span {189 197}
set test_span {189 197}
set side_layers {M4 M6}

# ROUTING
set signal_layers M2-M7
set clock_layers M4-M7

# POWER GRID
# M1 and M2 follow the rows, M5 and M6 form the cell grid of the top's own
# area, M7 crosses the lanes and lands on their M6 straps, M8 and M9 carry the
# mesh that the chip's upper grid feeds every 50 um (VSS at y = 50k um, VDD at
# y = 25 + 50k um). M9 is thin, so the M8 and M9 straps have the layers'
# largest width (2 um) at the densest pitch that keeps every feed on a strap.
# M8 runs each rail every 50/7 um, so that a strap of each rail lies under
# every row of feeds and the feed current enters M8 at once. With M8 every
# 10.8 um, the current of each feed ran up to 5 um along M9 to the nearest M8
# strap, which alone cost up to 4 mV. M9 runs each rail every 25/3 um, and
# its VSS straps at x = 12.5 + 25k um and VDD straps at x = 25k um lie under
# the chip grid's crossings.
set rail_width 0.018
set m5_strap {0.12 5.4 0.3}
set m6_strap {0.288 5.4 0.513}
set m7_strap {0.544 10.8 2.0}
set m8_strap {2.0 7.143 7.143}
set m9_strap {2.0 8.333 4.167}

# PLACEMENT AND REPAIR
# Scan flops and clock gates come only from the scan step and the RTL, and
# the kit's thin cells crowd the routing.
set place_density 0.70
set dont_use_cells {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*}
set port_buffer BUFx4_ASAP7_75t_L

# SPARE CELLS
# One of each of the lane's island cells, every top cell within the reach
# (um) of an island, and the register block, stations and candidate merge
# within the dense reach (flow/spares.tcl). The top's cells lie along some
# 700 um of narrow channels, so at the lane's reach of 25 um the islands
# would make 9% of its cells.
set spare_mix {INVx2 NAND2x1 NOR2x1 AND2x2 OR2x2 NAND3x1 NOR3x1 AO22x1 XNOR2x1 DFFHQNx1}
set spare_vt L
set spare_reach 50
set spare_dense {u_regs.* u_axil.* u_station*.* u_merge.*}
set spare_dense_reach 35
set spare_tie_fanout 16

# SCAN
# Plain flops and their scan twins, which keep the inverted output QN.
set scan_pairs {
  DFFHQNx1_ASAP7_75t_R SDFHx1_ASAP7_75t_R
  DFFHQNx2_ASAP7_75t_R SDFHx2_ASAP7_75t_R
  DFFHQNx3_ASAP7_75t_R SDFHx3_ASAP7_75t_R
  DFFHQNx1_ASAP7_75t_L SDFHx1_ASAP7_75t_L
  DFFHQNx2_ASAP7_75t_L SDFHx2_ASAP7_75t_L
  DFFHQNx3_ASAP7_75t_L SDFHx3_ASAP7_75t_L
  DFFHQNx1_ASAP7_75t_SL SDFHx1_ASAP7_75t_SL
  DFFHQNx2_ASAP7_75t_SL SDFHx2_ASAP7_75t_SL
  DFFHQNx3_ASAP7_75t_SL SDFHx3_ASAP7_75t_SL
}
# The synchronizers are kept as modules, so their flops carry a hierarchy
# separator.
set scan_unswapped {u_core_reset/* u_axi_reset/* u_core_reset.* u_axi_reset.*}

# First stages of the crossing synchronizers, by part of their names. No chain
# may end on one.
set synchronizer_first_stages {u_core_in_reset.stage[0] u_axi_in_reset.stage[0]}
set scan_chains {
  8 clk
  9 axi_clk
}

# CLOCK TREE
# The trunk and the top's own tree take LVT buffers of x8 and up. The clock
# crosses some 200 um of the die from its pin to the lane pins, and the RVT
# tree of the first build spent 240 ps on it. SLVT buffers cut that to 150 ps,
# but their leaves drew enough at the south end of the spine, where the
# ingress registers crowd, to take the static drop there to 2.04%, so the
# tree is LVT (run record clock_tree). The axi_clk tree is delayed at its root
# by buffers of the smallest usable size until it is within the tolerance of
# the core tree at the top's registers.
set cts_root_buffer BUFx16f_ASAP7_75t_L
set cts_buffers {BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L BUFx16f_ASAP7_75t_L}
set cts_gate_buffer BUFx4_ASAP7_75t_L
set cts_cluster_size 16
set cts_cluster_diameter 20
set cts_max_skew 40
set axi_delay_buffer BUFx2_ASAP7_75t_R
set axi_balance_tolerance 15

# TIMING REPAIR AFTER THE TREE
# Slews are kept a tenth under their limits, because the scan enable's tree
# came out up to 4 % over them once extracted.
set setup_margin 10
set hold_margin 10
set slew_margin 10

# HOLD AFTER ROUTING
# The flat hold target at FF, 5 ps, plus 1 ps for the wires that the step
# routes again, in the kit's smallest delay cell of the top's logic flavour,
# at endpoints with at least the setup floor (ps) to spare
set route_hold_margin 6
set route_hold_delay_cell HB1xp67_ASAP7_75t_R
set route_hold_setup_floor 45

# ROUTING AND FILL
set fill_cells {}
foreach flavour {L R SL} {
  foreach cell {FILLERxp5 FILLER DECAPx1 DECAPx2 DECAPx4 DECAPx6 DECAPx10} {
    lappend fill_cells ${cell}_ASAP7_75t_$flavour
  }
}
set route_adjustment 0.25
