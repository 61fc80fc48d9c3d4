# LANE PARTITION
DESIGN_TOP = rdr_lane
SDC_FUNC = constraints/rdr_lane.func.sdc
SDC_SHIFT = constraints/rdr_lane.shift.sdc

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

# PLACEMENT
PLACE_DENSITY = 0.62
SCAN_CHAINS = 2

# CLOCK TREE
# The tree takes SLVT buffers of x8 and up, built against the M5 wire values,
# with clusters of 48 sinks. The first tree (LVT buffers from x4, clusters of
# 24) had seven or eight buffer levels and reached the last flop 342 ps after
# the lane's clock pin, and the spread between its leaves took about 1,200 hold
# buffers on register-to-register paths. This one has five or six levels with
# stronger drivers on the long upper wires (run record clock_tree).
CTS_VT = SL
CTS_ROOT_BUFFER = BUFx16f_ASAP7_75t_$(CTS_VT)
CTS_BUFFERS = BUFx8_ASAP7_75t_$(CTS_VT) BUFx12_ASAP7_75t_$(CTS_VT) BUFx16f_ASAP7_75t_$(CTS_VT)
CTS_GATE_BUFFER = BUFx4_ASAP7_75t_$(CTS_VT)
CTS_MAX_SKEW = 25
CTS_CLUSTER_SIZE = 48

# TIMING REPAIR
# Margins in ps, for the difference between the flow's estimates and the
# sign-off extraction, and for flat timing at the top.
SETUP_MARGIN = 10
HOLD_MARGIN = 10
HOLD_CELLS = HB1xp67_ASAP7_75t_* HB2xp67_ASAP7_75t_*
# SRAM clock pins lead the registers by up to this, in ps at the slow corner.
MACRO_CLOCK_LEAD = 40

# FILL
# Each flavour's rows take its own fillers.
FILL_CELLS = $(foreach vt,$(VT_LIST),$(foreach cell,FILLERxp5 FILLER DECAPx1 DECAPx2 DECAPx4 DECAPx6 DECAPx10, \
  $(cell)_ASAP7_75t_$(call vt_tag,$(vt))))
