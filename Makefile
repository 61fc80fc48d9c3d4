DESIGN ?= rdr_lane
# The flow's results repeat exactly at a fixed thread count; the release
# figures are from builds at 6.
THREADS ?= 6

# SPEED GRADE
# GRADE=1200 builds the 1.2 GHz grade: the patched sources of the detection
# change, constraint sets of its own, and folders of its own beside the
# 1.06 GHz grade's.
GRADE ?=
GRADE_SUFFIX = $(if $(GRADE),_$(GRADE))
PATCHED_SOURCES = build/change
GRADE_SOURCES = $(if $(GRADE),$(PATCHED_SOURCES)/)

LEVEL = $(if $(filter rdr_lane,$(DESIGN)),lane,top)
LEVEL_DIR = flow/$(LEVEL)

# Each level brings its settings, and may add stage rules of its own.
include $(wildcard $(LEVEL_DIR)/config.mk)
include flow/platform.mk

BUILD_DIR = build/$(DESIGN)$(GRADE_SUFFIX)
LOG_DIR = $(BUILD_DIR)/logs
REPORT_DIR = $(BUILD_DIR)/reports

include tools/tools.mk

# The design's description lists the RTL in compile order.
RTL_FILES = $(addprefix $(GRADE_SOURCES),$(shell python3 -c 'import json,sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' designs/$(DESIGN).json))

export GRADE DESIGN DESIGN_TOP THREADS LEVEL_DIR BUILD_DIR RTL_FILES SDC_FUNC SDC_SHIFT FLOW_SOURCE_LATENCY
export PLATFORM_DIR PRIMARY_VT LIBS_SLOW LIBS_TYPICAL LIBS_FAST MACROS MACRO_LIBS MACRO_LEFS TECH_LEF CELL_LEFS
export SITE TAP_CELL TRACKS_TCL RC_TCL RCX_RULES DONT_USE
export DIE_AREA CORE_AREA TOP_SIGNAL_LAYER TOP_SUPPLY_LAYER PLACE_DENSITY SCAN_CHAINS SCAN_TILE LANE_PIN_TABLE LANE_PIN_SIZES
export SPARE_MIX SPARE_REACH SPARE_DENSE SPARE_DENSE_REACH SPARE_TIE_FANOUT
export SKEW_CAPTURE SKEW_LAUNCH_GATES SKEW_LEAD SKEW_BUFFER SKEW_MAX_BUFFERS
export CTS_ROOT_BUFFER CTS_BUFFERS CTS_SINK_BUFFER CTS_GATE_BUFFER CTS_MAX_SKEW CTS_CLUSTER_SIZE MACRO_CLOCK_LEAD SETUP_MARGIN HOLD_MARGIN HOLD_CELLS FILL_CELLS VT_SWAP_SLACK ROUTE_HOLD_CELL ROUTE_HOLD_MARGIN ROUTE_HOLD_SETUP_FLOOR

.PHONY: all lane top synth floorplan place cts route final picture views early equiv ci-flow clean FORCE
.DELETE_ON_ERROR:

# Both levels to GDS, the ECO of both after their release, and the hand-off
# views from it. The top is made by a make of its own once the lane is done,
# so that it reads the routed lane's views.
all: lane top handoff $(if $(GRADE),,all-1200)

.PHONY: all-1200
all-1200:
	@$(MAKE) --no-print-directory GRADE=1200 all

lane: final views picture

top: lane
	@$(MAKE) --no-print-directory top-final

# CONTENT STAMPS
# A stage reruns when the content of its inputs or its settings changes, not
# their dates, so a fresh checkout rebuilds and a touched file does not. Each
# stage's stamp holds the checksums of its inputs and the values of its
# settings, and is rewritten only when these differ.
define stamp
	@{ printf '%s\n' $(foreach name,$(2),'$(name)=$(strip $($(name)))'); sha256sum $(1); } > $@.new
	@if cmp -s $@.new $@; then rm -f $@.new; else mv -f $@.new $@; echo "$(notdir $(basename $@)): inputs changed"; fi
endef

# The stage command, its log, and the last lines of that log on failure
define run_stage
	$(PNR) $(1) > $(LOG_DIR)/$(2).log 2>&1 || (tail -20 $(LOG_DIR)/$(2).log; exit 1)
endef

PLATFORM_SETTINGS = PLATFORM_DIR PRIMARY_VT LIBS_SLOW LIBS_FAST MACROS MACRO_LIBS MACRO_LEFS TECH_LEF CELL_LEFS \
  SITE TAP_CELL TRACKS_TCL RC_TCL RCX_RULES DONT_USE

# SYNTHESIS
synth: $(BUILD_DIR)/1_synth.v

SYNTH_INPUTS = $(RTL_FILES) $(SDC_FUNC) tools/synth.tcl

# The patched sources come from one rule of the change.
$(PATCHED_SOURCES)/rtl/%: $(PATCHED_SOURCES)/designs/rdr_lane.json ;
$(BUILD_DIR)/1_synth.stamp: $(SYNTH_INPUTS) FORCE | $(LOG_DIR)
	$(call stamp,$(SYNTH_INPUTS),DESIGN_TOP RTL_FILES SYNTHESIZE $(PLATFORM_SETTINGS) FLOW_SOURCE_LATENCY)

$(BUILD_DIR)/1_synth.v: $(BUILD_DIR)/1_synth.stamp | $(LOG_DIR) $(REPORT_DIR)
	rm -rf $(BUILD_DIR)/1_synth_stages
	$(SYNTHESIZE) > $(LOG_DIR)/1_synth.log 2>&1 || (tail -20 $(LOG_DIR)/1_synth.log; exit 1)
	@tail -4 $(REPORT_DIR)/1_synth_results.rpt

# FLOORPLAN, POWER GRID AND SCAN
floorplan: $(BUILD_DIR)/2_floorplan.odb

FLOORPLAN_INPUTS = $(BUILD_DIR)/1_synth.v flow/floorplan.tcl flow/common.tcl flow/checks.tcl flow/scan_replace.tcl \
  $(wildcard $(LEVEL_DIR)/*.tcl) $(SDC_FUNC) $(LANE_PIN_TABLE)
$(BUILD_DIR)/2_floorplan.stamp: $(FLOORPLAN_INPUTS) FORCE
	$(call stamp,$(FLOORPLAN_INPUTS),DIE_AREA CORE_AREA TOP_SUPPLY_LAYER LANE_PIN_SIZES $(PLATFORM_SETTINGS) FLOW_SOURCE_LATENCY)

$(BUILD_DIR)/2_floorplan.odb: $(BUILD_DIR)/2_floorplan.stamp
	$(call run_stage,flow/floorplan.tcl,2_floorplan)

# PLACEMENT
place: $(BUILD_DIR)/3_place.odb

PLACE_INPUTS = $(BUILD_DIR)/2_floorplan.odb flow/place.tcl flow/spares.tcl flow/scan_stitch.tcl flow/common.tcl flow/checks.tcl $(SDC_FUNC)
$(BUILD_DIR)/3_place.stamp: $(PLACE_INPUTS) FORCE
	$(call stamp,$(PLACE_INPUTS),PLACE_DENSITY SPARE_MIX SPARE_REACH SPARE_DENSE SPARE_DENSE_REACH SPARE_TIE_FANOUT SCAN_CHAINS TOP_SIGNAL_LAYER $(PLATFORM_SETTINGS) FLOW_SOURCE_LATENCY)

$(BUILD_DIR)/3_place.odb: $(BUILD_DIR)/3_place.stamp
	$(call run_stage,flow/place.tcl,3_place)
	@cat $(REPORT_DIR)/3_place_summary.rpt

# CLOCK TREE
cts: $(BUILD_DIR)/4_cts.odb

CTS_INPUTS = $(BUILD_DIR)/3_place.odb flow/cts.tcl flow/gate_clones.tcl flow/skew_balance.tcl flow/scan_reorder.tcl flow/common.tcl flow/checks.tcl $(SDC_FUNC) $(SDC_SHIFT)
$(BUILD_DIR)/4_cts.stamp: $(CTS_INPUTS) FORCE
	$(call stamp,$(CTS_INPUTS),SKEW_CAPTURE SKEW_LAUNCH_GATES SKEW_LEAD SKEW_BUFFER SKEW_MAX_BUFFERS CTS_ROOT_BUFFER CTS_BUFFERS CTS_SINK_BUFFER SCAN_TILE CTS_GATE_BUFFER CTS_MAX_SKEW CTS_CLUSTER_SIZE MACRO_CLOCK_LEAD SETUP_MARGIN HOLD_MARGIN HOLD_CELLS $(PLATFORM_SETTINGS) FLOW_SOURCE_LATENCY)

$(BUILD_DIR)/4_cts.odb: $(BUILD_DIR)/4_cts.stamp
	$(call run_stage,flow/cts.tcl,4_cts)
	@cat $(REPORT_DIR)/4_cts_summary.rpt

# ROUTING
route: $(BUILD_DIR)/5_route.odb

ROUTE_INPUTS = $(BUILD_DIR)/4_cts.odb flow/route.tcl flow/route_hold.tcl flow/common.tcl flow/checks.tcl $(SDC_FUNC) $(SDC_SHIFT)
$(BUILD_DIR)/5_route.stamp: $(ROUTE_INPUTS) FORCE
	$(call stamp,$(ROUTE_INPUTS),FILL_CELLS TOP_SIGNAL_LAYER SETUP_MARGIN HOLD_MARGIN HOLD_CELLS ROUTE_HOLD_CELL ROUTE_HOLD_MARGIN ROUTE_HOLD_SETUP_FLOOR $(PLATFORM_SETTINGS) FLOW_SOURCE_LATENCY)

$(BUILD_DIR)/5_route.odb: $(BUILD_DIR)/5_route.stamp
	$(call run_stage,flow/route.tcl,5_route)
	@cat $(REPORT_DIR)/5_route_summary.rpt

# THRESHOLD SWAP
# A list of cells to move to a slower flavour, chosen by slack on the routed
# database, which the final stage applies.
VT_SWAP_INPUTS = $(BUILD_DIR)/5_route.odb flow/vt_swap.tcl flow/common.tcl flow/checks.tcl $(SDC_FUNC) $(SDC_SHIFT)
$(BUILD_DIR)/5_3_vt_swap.stamp: $(VT_SWAP_INPUTS) FORCE
	$(call stamp,$(VT_SWAP_INPUTS),VT_SWAP_SLACK SETUP_MARGIN $(PLATFORM_SETTINGS) FLOW_SOURCE_LATENCY)

$(BUILD_DIR)/5_3_vt_swap.tsv: $(BUILD_DIR)/5_3_vt_swap.stamp
	$(call run_stage,flow/vt_swap.tcl,5_3_vt_swap)
	@grep 'threshold swap:' $(LOG_DIR)/5_3_vt_swap.log

# FILL, FINAL DATABASE AND GDS
# The database and DEF are written before parasitics are extracted for the
# final reports. The GDS merges the cells' layouts into the routed DEF.
final: $(BUILD_DIR)/6_final.gds

FINAL_INPUTS = $(BUILD_DIR)/5_route.odb $(BUILD_DIR)/5_3_vt_swap.tsv flow/final.tcl flow/common.tcl flow/checks.tcl $(SDC_FUNC) $(SDC_SHIFT)
$(BUILD_DIR)/6_final.stamp: $(FINAL_INPUTS) FORCE
	$(call stamp,$(FINAL_INPUTS),$(PLATFORM_SETTINGS) FLOW_SOURCE_LATENCY)

$(BUILD_DIR)/6_final.odb: $(BUILD_DIR)/6_final.stamp
	$(call run_stage,flow/final.tcl,6_final)
	@cat $(REPORT_DIR)/6_final_summary.rpt

$(BUILD_DIR)/6_final.def $(BUILD_DIR)/6_final.v $(BUILD_DIR)/6_final.spef: $(BUILD_DIR)/6_final.odb ;

LAYOUT_TECH = $(PLATFORM_DIR)/KLayout/asap7.lyt
GDS_MERGE = klayout -zz -rd def_file=$(BUILD_DIR)/6_final.def -rd gds_file=$(BUILD_DIR)/6_final.gds \
  -rd lyt=$(LAYOUT_TECH) -rd lef_files="$(TECH_LEF) $(CELL_LEFS) $(MACRO_LEFS)" -rd cell_gds="$(CELL_GDS)" \
  -r flow/gds_merge.py
PICTURE = openroad -exit -no_init -no_splash -threads $(THREADS)

GDS_INPUTS = $(BUILD_DIR)/6_final.odb flow/gds_merge.py $(CELL_GDS) $(LAYOUT_TECH)
$(BUILD_DIR)/6_final.gds.stamp: $(GDS_INPUTS) FORCE
	$(call stamp,$(GDS_INPUTS),TECH_LEF CELL_LEFS MACRO_LEFS)

$(BUILD_DIR)/6_final.gds: $(BUILD_DIR)/6_final.gds.stamp
	$(GDS_MERGE) > $(LOG_DIR)/6_final_gds.log 2>&1 || (tail -20 $(LOG_DIR)/6_final_gds.log; exit 1)

# HAND-OFF VIEWS
# The top reads the lane as an abstract and one timing view a corner, each
# written in a session of its own from the functional constraints without
# driving cells.
VIEW_DIR = $(BUILD_DIR)/views
views: $(VIEW_DIR)/$(DESIGN).lef $(VIEW_DIR)/$(DESIGN)_ss.lib $(VIEW_DIR)/$(DESIGN)_tt.lib $(VIEW_DIR)/$(DESIGN)_ff.lib \
  $(VIEW_DIR)/$(DESIGN).v $(VIEW_DIR)/$(DESIGN).sdc

$(VIEW_DIR)/$(DESIGN).sdc: $(SDC_FUNC) FORCE | $(VIEW_DIR)
	@grep -v set_driving_cell $< > $@.new
	@if cmp -s $@.new $@; then rm -f $@.new; else mv -f $@.new $@; fi

$(VIEW_DIR)/$(DESIGN).v: $(BUILD_DIR)/6_final.odb FORCE | $(VIEW_DIR)
	@if ! cmp -s $(BUILD_DIR)/6_final.v $@; then cp $(BUILD_DIR)/6_final.v $@; fi

VIEW_INPUTS = $(BUILD_DIR)/6_final.odb $(BUILD_DIR)/6_final.spef $(VIEW_DIR)/$(DESIGN).sdc flow/views.tcl
$(VIEW_DIR)/views.stamp: $(VIEW_INPUTS) FORCE | $(VIEW_DIR)
	$(call stamp,$(VIEW_INPUTS),LIBS_SLOW LIBS_TYPICAL LIBS_FAST MACRO_LIBS)

view_libs_ss = $(LIBS_SLOW) $(MACRO_LIBS)
view_libs_tt = $(LIBS_TYPICAL) $(MACRO_LIBS)
view_libs_ff = $(LIBS_FAST) $(MACRO_LIBS)

# The abstract comes from the slow corner's session.
$(VIEW_DIR)/$(DESIGN).lef $(VIEW_DIR)/$(DESIGN)_ss.lib &: $(VIEW_DIR)/views.stamp
	VIEW_CORNER=ss VIEW_LIBS="$(view_libs_ss)" VIEW_SDC=$(VIEW_DIR)/$(DESIGN).sdc VIEW_LIB=$(VIEW_DIR)/$(DESIGN)_ss.lib \
	  VIEW_LEF=$(VIEW_DIR)/$(DESIGN).lef $(PNR) flow/views.tcl > $(LOG_DIR)/views_ss.log 2>&1 || (tail -20 $(LOG_DIR)/views_ss.log; exit 1)

$(VIEW_DIR)/$(DESIGN)_tt.lib $(VIEW_DIR)/$(DESIGN)_ff.lib: $(VIEW_DIR)/$(DESIGN)_%.lib: $(VIEW_DIR)/views.stamp
	VIEW_CORNER=$* VIEW_LIBS="$(view_libs_$*)" VIEW_SDC=$(VIEW_DIR)/$(DESIGN).sdc VIEW_LIB=$@ \
	  $(PNR) flow/views.tcl > $(LOG_DIR)/views_$*.log 2>&1 || (tail -20 $(LOG_DIR)/views_$*.log; exit 1)

# LAYOUT PICTURE
picture: $(REPORT_DIR)/$(DESIGN).png

PICTURE_INPUTS = $(BUILD_DIR)/6_final.odb flow/picture.tcl
$(BUILD_DIR)/picture.stamp: $(PICTURE_INPUTS) FORCE
	$(call stamp,$(PICTURE_INPUTS),TECH_LEF CELL_LEFS MACRO_LEFS)

$(REPORT_DIR)/$(DESIGN).png: $(BUILD_DIR)/picture.stamp
	PICTURE=$@ QT_QPA_PLATFORM=offscreen $(PICTURE) flow/picture.tcl > $(LOG_DIR)/picture.log 2>&1 \
	  || (tail -20 $(LOG_DIR)/picture.log; exit 1)

# The sign-off command's early run on the placed layout.
early: $(BUILD_DIR)/3_place.odb
	signoff run signoff/$(DESIGN)$(GRADE_SUFFIX).toml --early $(BUILD_DIR)/3_place.def

ci-flow: place early equiv

-include $(LEVEL_DIR)/rules.mk

# The top level's stages, built against the lane's views
-include flow/top.mk
# The ECO of both levels after their release, and the hand-off from it
include eco/eco.mk
include eco/lane_change.mk
include flow/handoff.mk

# The project's own checks: flat timing, hierarchy figures, four-state and scan shift simulation
include checks/checks.mk
include checks/hold_margin.mk
include checks/power.mk
include checks/four_state.mk
include checks/scan_shift/scan_shift.mk

# Unit testbenches, and the top bench in the simulator
include tb/tb.mk

$(LOG_DIR) $(REPORT_DIR) $(VIEW_DIR):
	mkdir -p $@

clean:
	rm -rf $(BUILD_DIR)
