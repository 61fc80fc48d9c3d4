# DETECTION CHANGE, METAL-ONLY ECO OF THE LANE
# The base lane is built by the flow as released. The change is a patch of
# the RTL, model and bench, applied to a copy (eco/change/sources.mk), and a
# rewiring of the base lane's spare cells on its routed database
# (eco/lane_change.tcl). The patched RTL is synthesised on its own, as the
# reference that the changed lane's netlist is proved equal to.
CHANGE_BUILD = build/rdr_lane_change
CHANGE_TOP_BUILD = build/calcite_rdr_change
CHANGE_SOURCES = build/change

include eco/change/sources.mk

.PHONY: change change-lane change-top change-synth

change: change-lane change-top

# PATCHED SYNTHESIS
CHANGE_LANE_RTL = $(addprefix $(CHANGE_SOURCES)/,$(RTL_FILES))
CHANGE_SYNTH_INPUTS = $(CHANGE_SOURCES)/designs/rdr_lane.json $(SDC_FUNC) tools/synth.tcl
change-synth: $(CHANGE_BUILD)/1_synth.v

$(CHANGE_BUILD)/1_synth.stamp: $(CHANGE_SYNTH_INPUTS) FORCE
	@mkdir -p $(CHANGE_BUILD)/logs $(CHANGE_BUILD)/reports
	$(call stamp,$(CHANGE_SYNTH_INPUTS) $(CHANGE_LANE_RTL),DESIGN_TOP SYNTHESIZE $(PLATFORM_SETTINGS))

$(CHANGE_BUILD)/1_synth.v: $(CHANGE_BUILD)/1_synth.stamp
	@echo "change: synthesis of the patched lane -> $@"
	@rm -rf $(CHANGE_BUILD)/1_synth_stages
	@BUILD_DIR=$(CHANGE_BUILD) RTL_FILES="$(CHANGE_LANE_RTL)" $(SYNTHESIZE) > $(CHANGE_BUILD)/logs/1_synth.log 2>&1 \
	  || (tail -20 $(CHANGE_BUILD)/logs/1_synth.log; exit 1)

# THE ECO STAGE
CHANGE_INPUTS = $(BUILD_DIR)/6_final.odb eco/lane_change.tcl eco/pins.tcl flow/common.tcl flow/checks.tcl $(SDC_FUNC) $(SDC_SHIFT)
$(CHANGE_BUILD)/6_eco.stamp: $(CHANGE_INPUTS) FORCE
	@mkdir -p $(CHANGE_BUILD)/logs $(CHANGE_BUILD)/reports
	$(call stamp,$(CHANGE_INPUTS),TOP_SIGNAL_LAYER $(PLATFORM_SETTINGS))

$(CHANGE_BUILD)/6_final.odb: $(CHANGE_BUILD)/6_eco.stamp
	@echo "change: spare-cell ECO of the routed lane -> $@"
	@ECO_BASE=$(BUILD_DIR) BUILD_DIR=$(CHANGE_BUILD) $(PNR) eco/lane_change.tcl > $(CHANGE_BUILD)/logs/6_eco.log 2>&1 \
	  || (tail -20 $(CHANGE_BUILD)/logs/6_eco.log; exit 1)
	@grep '^eco:' $(CHANGE_BUILD)/logs/6_eco.log

$(CHANGE_BUILD)/6_final.def $(CHANGE_BUILD)/6_final.v $(CHANGE_BUILD)/6_final.spef: $(CHANGE_BUILD)/6_final.odb ;

# GDS, views and picture, as for the base lane
CHANGE_GDS_INPUTS = $(CHANGE_BUILD)/6_final.odb flow/gds_merge.py $(CELL_GDS) $(LAYOUT_TECH)
$(CHANGE_BUILD)/6_final.gds.stamp: $(CHANGE_GDS_INPUTS) FORCE
	$(call stamp,$(CHANGE_GDS_INPUTS),TECH_LEF CELL_LEFS MACRO_LEFS)

$(CHANGE_BUILD)/6_final.gds: $(CHANGE_BUILD)/6_final.gds.stamp
	@$(subst $(BUILD_DIR)/,$(CHANGE_BUILD)/,$(GDS_MERGE)) > $(CHANGE_BUILD)/logs/6_final_gds.log 2>&1 \
	  || (tail -20 $(CHANGE_BUILD)/logs/6_final_gds.log; exit 1)

# One session a corner, from the constraints without driving cells, as for
# the base lane
CHANGE_VIEWS = $(CHANGE_BUILD)/views
CHANGE_VIEW_FILES = $(CHANGE_VIEWS)/rdr_lane.lef $(CHANGE_VIEWS)/rdr_lane_ss.lib $(CHANGE_VIEWS)/rdr_lane_tt.lib \
  $(CHANGE_VIEWS)/rdr_lane_ff.lib $(CHANGE_VIEWS)/rdr_lane.v $(CHANGE_VIEWS)/rdr_lane.sdc
change-views: $(CHANGE_VIEW_FILES)

$(CHANGE_VIEWS)/rdr_lane.sdc: $(VIEW_DIR)/rdr_lane.sdc
	@mkdir -p $(CHANGE_VIEWS)
	cp $< $@

$(CHANGE_VIEWS)/rdr_lane.v: $(CHANGE_BUILD)/6_final.odb
	@mkdir -p $(CHANGE_VIEWS)
	cp $(CHANGE_BUILD)/6_final.v $@

CHANGE_VIEW_INPUTS = $(CHANGE_BUILD)/6_final.odb $(CHANGE_VIEWS)/rdr_lane.sdc flow/views.tcl
$(CHANGE_VIEWS)/views.stamp: $(CHANGE_VIEW_INPUTS) FORCE
	@mkdir -p $(CHANGE_VIEWS)
	$(call stamp,$(CHANGE_VIEW_INPUTS) $(CHANGE_BUILD)/6_final.spef,LIBS_SLOW LIBS_TYPICAL LIBS_FAST MACRO_LIBS)

$(CHANGE_VIEWS)/rdr_lane.lef $(CHANGE_VIEWS)/rdr_lane_ss.lib &: $(CHANGE_VIEWS)/views.stamp
	BUILD_DIR=$(CHANGE_BUILD) VIEW_CORNER=ss VIEW_LIBS="$(view_libs_ss)" VIEW_SDC=$(CHANGE_VIEWS)/rdr_lane.sdc \
	  VIEW_LIB=$(CHANGE_VIEWS)/rdr_lane_ss.lib VIEW_LEF=$(CHANGE_VIEWS)/rdr_lane.lef $(PNR) flow/views.tcl \
	  > $(CHANGE_BUILD)/logs/views_ss.log 2>&1 || (tail -20 $(CHANGE_BUILD)/logs/views_ss.log; exit 1)

$(CHANGE_VIEWS)/rdr_lane_tt.lib $(CHANGE_VIEWS)/rdr_lane_ff.lib: $(CHANGE_VIEWS)/rdr_lane_%.lib: $(CHANGE_VIEWS)/views.stamp
	BUILD_DIR=$(CHANGE_BUILD) VIEW_CORNER=$* VIEW_LIBS="$(view_libs_$*)" VIEW_SDC=$(CHANGE_VIEWS)/rdr_lane.sdc VIEW_LIB=$@ \
	  $(PNR) flow/views.tcl > $(CHANGE_BUILD)/logs/views_$*.log 2>&1 || (tail -20 $(CHANGE_BUILD)/logs/views_$*.log; exit 1)

change-lane: $(CHANGE_BUILD)/1_synth.v $(CHANGE_BUILD)/6_final.gds change-views

# TOP WITH THE CHANGED LANES
# The top as handed over is not rebuilt. Its routed layout is read with the
# changed lane's abstract and timing view and written as the assembly's own
# database, DEF and netlist, and its GDS takes the changed lane's.
CHANGE_TOP_ENV = THREADS=$(THREADS) PLATFORM_DIR=$(PLATFORM_DIR) \
  TOP_LEF_FILES="$(TECH_LEF) $(CELL_LEFS) $(CHANGE_VIEWS)/rdr_lane.lef" TOP_LIB_FILES="$(LIBS_SLOW) $(CHANGE_VIEWS)/rdr_lane_ss.lib" \
  TOP_SDC=$(TOP_SDC_FUNC) STAGE_REPORT_DIR=$(CHANGE_TOP_BUILD)/reports
CHANGE_ASSEMBLY_INPUTS = $(FINAL_TOP)/6_final.def eco/change_top.tcl $(TOP_SCRIPTS) $(TOP_SDC_FUNC) \
  $(CHANGE_VIEWS)/rdr_lane.lef $(CHANGE_VIEWS)/rdr_lane_ss.lib
$(CHANGE_TOP_BUILD)/6_final.stamp: $(CHANGE_ASSEMBLY_INPUTS) FORCE
	@mkdir -p $(CHANGE_TOP_BUILD)/logs $(CHANGE_TOP_BUILD)/reports
	$(call stamp,$(CHANGE_ASSEMBLY_INPUTS),PLATFORM_DIR TECH_LEF CELL_LEFS LIBS_SLOW)

$(CHANGE_TOP_BUILD)/6_final.def: $(CHANGE_TOP_BUILD)/6_final.stamp
	@echo "change: top with the changed lanes -> $@"
	@$(CHANGE_TOP_ENV) STAGE_INPUT=$(FINAL_TOP)/6_final.def STAGE_OUTPUT=$@ $(PNR) eco/change_top.tcl \
	  > $(CHANGE_TOP_BUILD)/logs/6_final.log 2>&1 || (tail -20 $(CHANGE_TOP_BUILD)/logs/6_final.log; exit 1)
	@grep '^change:' $(CHANGE_TOP_BUILD)/logs/6_final.log

$(CHANGE_TOP_BUILD)/6_final.odb $(CHANGE_TOP_BUILD)/6_final.v: $(CHANGE_TOP_BUILD)/6_final.def ;

CHANGE_TOP_GDS_FILES = $(wildcard $(PLATFORM_DIR)/gds/asap7sc7p5t_28_*_220121a.gds) $(CHANGE_BUILD)/6_final.gds
CHANGE_TOP_INPUTS = $(CHANGE_TOP_BUILD)/6_final.def flow/top/merge_gds.py $(CHANGE_TOP_GDS_FILES) $(CHANGE_VIEWS)/rdr_lane.lef
$(CHANGE_TOP_BUILD)/6_final.gds.stamp: $(CHANGE_TOP_INPUTS) FORCE
	@mkdir -p $(CHANGE_TOP_BUILD)/logs
	$(call stamp,$(CHANGE_TOP_INPUTS),PLATFORM_DIR)

$(CHANGE_TOP_BUILD)/6_final.gds: $(CHANGE_TOP_BUILD)/6_final.gds.stamp
	@echo "change: top GDS with the changed lanes -> $@"
	@klayout -zz -r flow/top/merge_gds.py -rd def=$(CHANGE_TOP_BUILD)/6_final.def -rd out=$@ -rd tech=$(PLATFORM_DIR)/KLayout/asap7.lyt \
	  -rd lefs="$(abspath $(TECH_LEF) $(CELL_LEFS) $(CHANGE_VIEWS)/rdr_lane.lef)" -rd gds="$(abspath $(CHANGE_TOP_GDS_FILES))" \
	  > $(CHANGE_TOP_BUILD)/logs/6_final_gds.log 2>&1 || (tail -20 $(CHANGE_TOP_BUILD)/logs/6_final_gds.log; exit 1)

change-top: $(CHANGE_TOP_BUILD)/6_final.def $(CHANGE_TOP_BUILD)/6_final.gds

# CHECKS ON THE CHANGED DESIGN
# Flat timing of the top as handed over with four copies of the changed lane,
# the changed lane's netlist proved equal to the patched RTL (guided by the
# patched synthesis, whose register names are the base's, and with the clock
# gate clones folded), and scan shift through the changed netlists
.PHONY: flat-timing-change equiv-change scan-shift-change

flat-timing-change:
	@$(MAKE) --no-print-directory flat-timing FLAT_DIR=$(CHECKS_DIR)/flat_timing_change \
	  FLAT_LANE_NETLIST=$(CHANGE_BUILD)/6_final.v FLAT_LANE_SPEF=$(CHANGE_BUILD)/6_final.spef \
	  FLAT_LANE_SIGNOFF=build/signoff/rdr_lane_change FLAT_LANE_DEF=$(CHANGE_BUILD)/6_final.def \
	  FLAT_LANE_LEF=$(CHANGE_VIEWS)/rdr_lane.lef

equiv-change: $(CHANGE_BUILD)/6_final.odb $(CHANGE_BUILD)/1_synth.v
	@$(MAKE) --no-print-directory equiv-run BUILD_DIR=$(CHANGE_BUILD) LOG_DIR=$(CHANGE_BUILD)/logs \
	  RTL_FILES="$(CHANGE_LANE_RTL)" EQUIV_NETLIST=$(CHANGE_BUILD)/6_final.v EQUIV_STAGES=$(CHANGE_BUILD)/1_synth_stages \
	  EQUIV_FOLD_CLONES=1

scan-shift-change: $(CHANGE_BUILD)/6_final.odb
	@$(MAKE) --no-print-directory scan-shift SCAN_SHIFT_DIR=$(CHECKS_DIR)/scan_shift_change SCAN_SHIFT_LANE=$(CHANGE_BUILD)/6_final.v

# HAND-OFF WITH THE CHANGE
# The changed lane's views, and the top as handed over with the changed
# lanes: its GDS, and its timing views written against the changed lane's.
CHANGE_TOP_VIEWS = $(CHANGE_TOP_BUILD)/views
CHANGE_TOP_SPEF = $(CHANGE_TOP_BUILD)/6_final.spef
CHANGE_VIEW_SETTINGS = TOP_VIEW_DIR=$(CHANGE_TOP_VIEWS) TOP_SPEF=$(CHANGE_TOP_SPEF) FINAL_LANE=$(CHANGE_BUILD) \
  FINAL_LANE_HANDOFF=$(CHANGE_VIEWS)
CHANGE_HANDOFF_ROWS = \
  $(call handoff_row,rdr_lane/rdr_lane.gds,rdr_lane,GDS,-,$(CHANGE_BUILD)/6_final.gds,change-lane (eco/lane_change.tcl)) \
  $(call handoff_row,rdr_lane/rdr_lane.lef,rdr_lane,LEF abstract,-,$(CHANGE_VIEWS)/rdr_lane.lef,change-lane (flow/views.tcl)) \
  $(foreach corner,ss tt ff,$(call handoff_row,rdr_lane/rdr_lane_$(corner).lib,rdr_lane,Liberty,$(corner),$(CHANGE_VIEWS)/rdr_lane_$(corner).lib,change-lane (flow/views.tcl))) \
  $(call handoff_row,rdr_lane/rdr_lane.v,rdr_lane,netlist,-,$(CHANGE_VIEWS)/rdr_lane.v,change-lane (eco/lane_change.tcl)) \
  $(call handoff_row,rdr_lane/rdr_lane_pg.v,rdr_lane,netlist with supplies,-,$(CHANGE_VIEWS)/rdr_lane_pg.v,handoff (flow/power_netlist.tcl)) \
  $(call handoff_row,rdr_lane/rdr_lane.spef,rdr_lane,SPEF,ss ff tt,$(CHANGE_BUILD)/6_final.spef,change-lane (eco/lane_change.tcl)) \
  $(call handoff_row,rdr_lane/rdr_lane.func.sdc,rdr_lane,SDC,-,$(FINAL_LANE_SDC_FUNC),constraint set (func mode)) \
  $(call handoff_row,rdr_lane/rdr_lane.shift.sdc,rdr_lane,SDC,-,$(FINAL_LANE_SDC_SHIFT),constraint set (shift mode)) \
  $(call handoff_row,$(TOP)/$(TOP).gds,$(TOP),GDS,-,$(CHANGE_TOP_BUILD)/6_final.gds,change-top (flow/top/merge_gds.py)) \
  $(call handoff_row,$(TOP)/$(TOP).lef,$(TOP),LEF abstract,-,$(CHANGE_TOP_VIEWS)/$(TOP).lef,top-views (flow/top/views.tcl)) \
  $(foreach corner,ss tt ff,$(call handoff_row,$(TOP)/$(TOP)_$(corner).lib,$(TOP),Liberty,$(corner),$(CHANGE_TOP_VIEWS)/$(TOP)_$(corner).lib,top-views (flow/top/views.tcl))) \
  $(call handoff_row,$(TOP)/$(TOP).v,$(TOP),netlist,-,$(CHANGE_TOP_VIEWS)/$(TOP).v,eco-top (eco/top_hold.tcl)) \
  $(call handoff_row,$(TOP)/$(TOP)_pg.v,$(TOP),netlist with supplies,-,$(CHANGE_TOP_VIEWS)/$(TOP)_pg.v,top-views (flow/power_netlist.tcl)) \
  $(call handoff_row,$(TOP)/$(TOP).spef,$(TOP),SPEF,ss ff tt,$(CHANGE_TOP_SPEF),top-views (flow/top/views.tcl)) \
  $(foreach mode,func shift,$(call handoff_row,$(TOP)/$(TOP).$(mode).sdc,$(TOP),SDC,-,constraints/$(TOP).$(mode).sdc,constraint set ($(mode) mode)))

.PHONY: handoff-change
handoff-change: change
	@$(MAKE) --no-print-directory top-views $(CHANGE_VIEW_SETTINGS)
	@python3 flow/handoff.py gds --lane-gds $(CHANGE_BUILD)/6_final.gds --top-def $(CHANGE_TOP_BUILD)/6_final.def \
	  --top-gds $(CHANGE_TOP_BUILD)/6_final.gds > $(CHANGE_TOP_BUILD)/gds_check.rpt 2>&1; \
	  status=$$?; cat $(CHANGE_TOP_BUILD)/gds_check.rpt; exit $$status
	@mkdir -p $(HANDOFF_DIR)/change
	@python3 flow/handoff.py manifest --out $(HANDOFF_DIR)/change $(foreach row,$(CHANGE_HANDOFF_ROWS),'$(row)')

# LAYOUT PICTURE
# The changed lane with its spare islands (yellow) and the spares that the
# change used (red)
CHANGE_PICTURE_INPUTS = $(CHANGE_BUILD)/6_final.odb eco/lane_change_picture.tcl eco/mark_spares.py
$(CHANGE_BUILD)/picture.stamp: $(CHANGE_PICTURE_INPUTS) FORCE
	$(call stamp,$(CHANGE_PICTURE_INPUTS),TECH_LEF CELL_LEFS MACRO_LEFS)

$(CHANGE_BUILD)/reports/rdr_lane_change.png: $(CHANGE_BUILD)/picture.stamp
	BUILD_DIR=$(CHANGE_BUILD) PICTURE=$(CHANGE_BUILD)/reports/cells.png QT_QPA_PLATFORM=offscreen $(PICTURE) \
	  eco/lane_change_picture.tcl > $(CHANGE_BUILD)/logs/picture.log 2>&1 || (tail -20 $(CHANGE_BUILD)/logs/picture.log; exit 1)
	python3 eco/mark_spares.py --def $(CHANGE_BUILD)/6_final.def --record $(CHANGE_BUILD)/reports/eco_change.tsv \
	  --picture $(CHANGE_BUILD)/reports/cells.png --resolution 0.1 --out $@

change-lane: $(CHANGE_BUILD)/reports/rdr_lane_change.png

# RUN RECORD
# The spares used, the pins rewired and the paths before and after, for
# runs/lane_change.rst (committed with its generator)
.PHONY: change-record
change-record: $(CHANGE_BUILD)/6_final.odb
	python3 eco/change_record.py --reports $(CHANGE_BUILD)/reports --out runs/lane_change.rst

# THE TOP WITH THE CHANGED LANES AGAINST THE TOP AS HANDED OVER
# The sign-off's frozen check refuses a start that is the final layout
# itself, and the assembly's DEF comes out the same bytes as the handed-over
# top's. This check stands in: the top's netlists, abstract, parasitics and
# constraint sets in the change's hand-off folder are the same bytes as in
# the base's, and handoff-change holds the changed top's GDS to the changed
# lane's GDS at the four places. The bad input is a copy of the change's
# folder with one line of the top's netlist altered.
CHANGE_TOP_SAME = $(TOP).v $(TOP)_pg.v $(TOP).lef $(TOP).spef $(TOP).func.sdc $(TOP).shift.sdc
CHANGE_HANDOFF ?= $(HANDOFF_DIR)/change

define change_top_compare
	status=0; for file in $(CHANGE_TOP_SAME); do \
	  if cmp -s $(HANDOFF_DIR)/$(TOP)/$$file $(1)/$(TOP)/$$file; then echo "PASS  $$file is the handed-over top's"; \
	  else echo "FAIL  $$file differs from the handed-over top's"; status=1; fi; \
	done; exit $$status
endef

.PHONY: change-top-compare change-top-compare-bad
change-top-compare:
	@$(call change_top_compare,$(CHANGE_HANDOFF))

CHANGE_TOP_BAD = $(CHECKS_DIR)/change_top_bad
change-top-compare-bad:
	@rm -rf $(CHANGE_TOP_BAD) && mkdir -p $(CHANGE_TOP_BAD)/$(TOP)
	@cp $(addprefix $(CHANGE_HANDOFF)/$(TOP)/,$(CHANGE_TOP_SAME)) $(CHANGE_TOP_BAD)/$(TOP)/
	@sed '2s/^/\/\/ altered /' $(CHANGE_HANDOFF)/$(TOP)/$(TOP).v > $(CHANGE_TOP_BAD)/$(TOP)/$(TOP).v
	@! cmp -s $(CHANGE_HANDOFF)/$(TOP)/$(TOP).v $(CHANGE_TOP_BAD)/$(TOP)/$(TOP).v || { echo "change-top-compare-bad: the netlist was not altered"; exit 1; }
	@( $(call change_top_compare,$(CHANGE_TOP_BAD)) ) > $(CHANGE_TOP_BAD).log 2>&1 \
	  && { cat $(CHANGE_TOP_BAD).log; echo "an altered top netlist passed"; exit 1; }; \
	  grep -q "^FAIL  $(TOP).v differs" $(CHANGE_TOP_BAD).log || { cat $(CHANGE_TOP_BAD).log; exit 1; }; \
	  echo "an altered top netlist fails the comparison as expected"
