# LANE PARTITION
DESIGN_TOP = rdr_lane
SDC_FUNC = constraints/rdr_lane$(GRADE_SUFFIX).func.sdc
SDC_SHIFT = constraints/rdr_lane.shift.sdc
# The source latency that the flow reads in place of the set's own, in ps.
# The 1.06 GHz grade reads the figure that its base lane of release 1.4 was
# closed with (see flow/common.tcl), while its set gives what the top
# delivers, 212 ps. With the set's figure read by the flow, the lane's tree
# moved, the top then delivered 164 to 182 ps and missed flat setup by 75 ps
# (run record Release 1.4). The 1.2 GHz grade's flow reads its set's own
# figure, which the top's tree delivers at every lane clock pin.
ifeq ($(GRADE),)
FLOW_SOURCE_LATENCY = 178
else
FLOW_SOURCE_LATENCY = $(shell sed -n 's/^set_clock_latency -source \([0-9.]*\) .*/\1/p' $(SDC_FUNC))
endif

VT_LIST = LVT RVT SLVT
MACROS = fakeram_256x128 fakeram_256x64 fakeram7_64x28

# FLOORPLAN
# Outline of 136 x 188 um. The plan's 136 x 185 came to 53.7% once routed,
# because the clock tree, hold buffers and repair add 0.7 points after
# placement, so the lane is 3 um taller (696 rows of 0.27 um) for about 52.8%.
DIE_AREA = 0 0 136 188
CORE_AREA = 0 0 136 188
TOP_SIGNAL_LAYER = M6
TOP_SUPPLY_LAYER = M6

# Pins from the handed-over pin order table, with the shapes of the released
# lane on each layer (width and height in um)
LANE_PIN_TABLE = doc/pin_order_rdr_lane.rst
LANE_PIN_SIZES = M4 {0.084 0.024} M6 {0.069 0.032}

# PLACEMENT
PLACE_DENSITY = 0.62
SCAN_CHAINS = 2
# Tiles of the scan order, in um: a quarter of the lane's width
SCAN_TILE = 34

# SPARE CELLS
# Islands of spare gates over the placed logic, each able to make a small
# comparator, enable or multiplexer, with one flip-flop: every logic cell
# within SPARE_REACH um of an island, and the detection pass, candidate
# queue and stack update within SPARE_DENSE_REACH um.
SPARE_MIX = INVx2 NAND2x1 NAND2x1 NOR2x1 AND2x2 AND2x2 OR2x2 NAND3x1 NOR3x1 AO22x1 XNOR2x1 DFFHQNx1
SPARE_REACH = 25
SPARE_DENSE = u_detect.* u_stack_update.*
SPARE_DENSE_REACH = 18
SPARE_TIE_FANOUT = 16

# CLOCK TREE
# The tree takes LVT buffers of x8 and up, built against the M5 wire values,
# with clusters of 48 sinks. SLVT buffers of the same sizes reached the
# registers about 25 ps sooner but drew a quarter more power at the workload,
# and with x4 leaves the insertion delay came within 25 ps of its limit (run
# record lane_power). Clock gates with more than four clusters of registers
# are cloned, one clone a cluster, before the tree is built.
CTS_VT = L
CTS_ROOT_BUFFER = BUFx16f_ASAP7_75t_$(CTS_VT)
CTS_BUFFERS = BUFx8_ASAP7_75t_$(CTS_VT) BUFx12_ASAP7_75t_$(CTS_VT) BUFx16f_ASAP7_75t_$(CTS_VT)
CTS_GATE_BUFFER = BUFx4_ASAP7_75t_$(CTS_VT)
CTS_MAX_SKEW = 25
CTS_CLUSTER_SIZE = 48
# Left to choose, the tree builder drove the clusters with x8 buffers on two
# placements of three, split them to 8 to 15 sinks and built twice the
# leaves, clock buffers and scan steps between leaves. x16f drivers kept the
# clusters whole but drew 0.65 mW more than the tree of the best placement;
# x12 drivers keep them whole at 53 ps of slew at SS (run record lane_power).
CTS_SINK_BUFFER = BUFx12_ASAP7_75t_$(CTS_VT)

# Useful skew at the estimator's window: each clock gate of the intake's
# sums gets up to SKEW_MAX_BUFFERS delay buffers, until its registers trail
# the window registers that they load by 15 ps at FF, a lead of -15 ps
# (flow/skew_balance.tcl).
SKEW_CAPTURE = u_shift_est.window*
SKEW_LAUNCH_GATES = u_intake.g_row*.u_gate* u_intake.g_column_group*.u_gate*
SKEW_LEAD = -15
SKEW_BUFFER = BUFx2_ASAP7_75t_$(CTS_VT)
SKEW_MAX_BUFFERS = 3

# TIMING REPAIR
# Margins in ps over the clock uncertainty. The setup margin covers the
# difference between the flow's estimates and the sign-off extraction. The
# hold margin is the flat hold target at FF (5 ps) plus the most that any
# endpoint inside the lane read worse in flat timing of the assembled top
# than in the lane alone, which was 0.01 ps (run record lane_power), so
# 5 ps. After routing, endpoints that the extracted wires put under the
# routed margin get a delay cell. That margin is 3 ps higher, because the
# sign-off extraction read the lane's worst hold 1.5 ps lower than the
# flow's in release 1.3 (+4.7 against +6.2 ps in flat timing), and for the
# wires that the step routes again.
SETUP_MARGIN = 10
HOLD_MARGIN = 5
ROUTE_HOLD_MARGIN = 8
HOLD_CELLS = HB1xp67_ASAP7_75t_* HB2xp67_ASAP7_75t_*
# One delay cell ahead of each endpoint that misses the margin once routed,
# where the endpoint's setup slack (ps) is at least the floor: the cell's
# 32 ps at SS and the setup margin
ROUTE_HOLD_CELL = HB1xp67_ASAP7_75t_R
ROUTE_HOLD_SETUP_FLOOR = 45
# SRAM clock pins lead the registers by up to this, in ps at the slow corner.
MACRO_CLOCK_LEAD = 40

# THRESHOLD SWAP
# After routing, cells with this much setup slack at SS (ps) take the next
# slower flavour, for leakage and for the SLVT share.
VT_SWAP_SLACK = 50

# FILL
# Each flavour's rows take its own fillers.
FILL_CELLS = $(foreach vt,$(VT_LIST),$(foreach cell,FILLERxp5 FILLER DECAPx1 DECAPx2 DECAPx4 DECAPx6 DECAPx10, \
  $(cell)_ASAP7_75t_$(call vt_tag,$(vt))))
