# TOP LEVEL
# The top, calcite_rdr, is built against the lane's abstract. Its stages are
# OpenROAD Tcl under flow/top/, each reading the last stage's DEF and writing
# its own.
TOP = calcite_rdr
TOP_BUILD = build/$(TOP)$(GRADE_SUFFIX)
TOP_LOGS = $(TOP_BUILD)/logs
TOP_REPORTS = $(TOP_BUILD)/reports
TOP_RTL = $(addprefix $(GRADE_SOURCES),$(shell python3 -c 'import json,sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' designs/$(TOP).json))
TOP_SDC_FUNC = constraints/$(TOP)$(GRADE_SUFFIX).func.sdc
TOP_SDC_SHIFT = constraints/$(TOP).shift.sdc
TOP_SCRIPTS = flow/top/load.tcl flow/top/settings.tcl $(TOP_GRADE_SETTINGS)
# The 1.2 GHz grade's settings, read after the common ones
TOP_GRADE_SETTINGS = $(if $(GRADE),$(wildcard flow/top/settings_$(GRADE).tcl))

# LANE VIEWS
# Until the routed lane hands over its views, the top reads an abstract and a
# slow timing model of the placed lane, written without driving cells.
LANE_BUILD = build/rdr_lane$(GRADE_SUFFIX)
LANE_VIEWS = $(TOP_BUILD)/lane
# Once the routed lane has handed over its views, the top reads those.
LANE_HANDOFF = $(LANE_BUILD)/views
LANE_ROUTED = $(wildcard $(LANE_HANDOFF)/rdr_lane.lef)
LANE_LEF ?= $(if $(LANE_ROUTED),$(LANE_HANDOFF)/rdr_lane.lef,$(LANE_VIEWS)/rdr_lane.lef)
LANE_LIB ?= $(if $(LANE_ROUTED),$(LANE_HANDOFF)/rdr_lane_ss.lib,$(LANE_VIEWS)/rdr_lane_slow.lib)
LANE_MACRO_LIBS = $(foreach macro,fakeram_256x128 fakeram_256x64 fakeram7_64x28,$(LIB_DIR)/$(macro).lib)
LANE_MACRO_LEFS = $(foreach macro,fakeram_256x128 fakeram_256x64 fakeram7_64x28,$(PLATFORM_DIR)/lef/$(macro).lef)

.PHONY: signoff top-synth top-floorplan top-place top-early top-check top-check-bad top-signoff-ci ci

$(LANE_VIEWS)/rdr_lane.views.sdc: constraints/rdr_lane$(GRADE_SUFFIX).func.sdc | $(LANE_VIEWS)
	grep -v set_driving_cell $< > $@

# The lane's database with its clock tree gives views whose clock tree paths
# the top's tree balances; the placed lane's views have none.
LANE_VIEW_DB ?= $(if $(wildcard $(LANE_BUILD)/4_cts.odb),$(LANE_BUILD)/4_cts.odb,$(LANE_BUILD)/3_place.odb)
LANE_VIEW_ENV = THREADS=$(THREADS) PLATFORM_DIR=$(PLATFORM_DIR) LANE_DB=$(LANE_VIEW_DB) \
  LANE_SDC=$(LANE_VIEWS)/rdr_lane.views.sdc LANE_CLOCK_TREE=$(if $(findstring cts,$(notdir $(LANE_VIEW_DB))),1,0)

$(LANE_VIEWS)/rdr_lane.lef $(LANE_VIEWS)/rdr_lane_slow.lib &: $(LANE_VIEW_DB) $(LANE_VIEWS)/rdr_lane.views.sdc \
    flow/top/lane_views.tcl | $(TOP_LOGS)
	@echo "top: lane views, slow corner and abstract"
	@$(LANE_VIEW_ENV) LANE_CORNER=slow LANE_LIB_FILES="$(LIBS_SLOW) $(LANE_MACRO_LIBS)" \
	  LANE_ABSTRACT_LEF=$(LANE_VIEWS)/rdr_lane.lef LANE_ABSTRACT_LIB=$(LANE_VIEWS)/rdr_lane_slow.lib \
	  $(PNR) flow/top/lane_views.tcl > $(TOP_LOGS)/lane_views_slow.log 2>&1 || (tail -20 $(TOP_LOGS)/lane_views_slow.log; exit 1)

$(LANE_VIEWS)/rdr_lane_typical.lib: $(LANE_VIEW_DB) $(LANE_VIEWS)/rdr_lane.views.sdc flow/top/lane_views.tcl | $(TOP_LOGS)
	@echo "top: lane views, typical corner"
	@$(LANE_VIEW_ENV) LANE_CORNER=typical LANE_LIB_FILES="$(LIBS_TYPICAL) $(LANE_MACRO_LIBS)" LANE_ABSTRACT_LIB=$@ \
	  $(PNR) flow/top/lane_views.tcl > $(TOP_LOGS)/lane_views_typical.log 2>&1 || (tail -20 $(TOP_LOGS)/lane_views_typical.log; exit 1)

$(LANE_VIEWS)/rdr_lane_fast.lib: $(LANE_VIEW_DB) $(LANE_VIEWS)/rdr_lane.views.sdc flow/top/lane_views.tcl | $(TOP_LOGS)
	@echo "top: lane views, fast corner"
	@$(LANE_VIEW_ENV) LANE_CORNER=fast LANE_LIB_FILES="$(LIBS_FAST) $(LANE_MACRO_LIBS)" LANE_ABSTRACT_LIB=$@ \
	  $(PNR) flow/top/lane_views.tcl > $(TOP_LOGS)/lane_views_fast.log 2>&1 || (tail -20 $(TOP_LOGS)/lane_views_fast.log; exit 1)

# SYNTHESIS
# The lane's timing model stands for the lane, so its RTL is not built here.
# The reset synchronizers need the kit's flop with an asynchronous clear.
TOP_DONT_USE = $(filter-out DFFASRHQN*,$(DONT_USE))

top-synth: $(TOP_BUILD)/1_synth.v

# CONTENT STAMPS
# As at the lane, each stage's stamp holds the checksums of its inputs, so a
# stage reruns when their content changes, not their dates.
TOP_SYNTH_INPUTS = $(TOP_RTL) $(TOP_SDC_FUNC) $(LANE_LIB) $(LANE_LEF) tools/synth.tcl
$(TOP_BUILD)/1_synth.stamp: $(TOP_SYNTH_INPUTS) FORCE | $(TOP_LOGS) $(TOP_REPORTS)
	$(call stamp,$(TOP_SYNTH_INPUTS),TOP_DONT_USE SYNTHESIZE LIBS_SLOW)

$(TOP_BUILD)/1_synth.v: $(TOP_BUILD)/1_synth.stamp
	@echo "top: synthesis -> $@"
	@rm -rf $(TOP_BUILD)/1_synth_stages
	@DESIGN_TOP=$(TOP) BUILD_DIR=$(TOP_BUILD) RTL_FILES="$(TOP_RTL)" SDC_FUNC=$(TOP_SDC_FUNC) \
	  MACRO_LIBS="$(LANE_LIB)" MACRO_LEFS="$(LANE_LEF)" DONT_USE="$(TOP_DONT_USE)" \
	  $(SYNTHESIZE) > $(TOP_LOGS)/1_synth.log 2>&1 || (tail -20 $(TOP_LOGS)/1_synth.log; exit 1)

# STAGES
# One stage a script: outline, lanes, keep-out, taps, pins and fences; power
# grid; scan flops; global placement; scan chains; repair; legalisation.
TOP_STAGE_ENV = THREADS=$(THREADS) PLATFORM_DIR=$(PLATFORM_DIR) $(if $(TOP_GRADE_SETTINGS),TOP_GRADE_SETTINGS=$(TOP_GRADE_SETTINGS)) \
  TOP_LEF_FILES="$(TECH_LEF) $(CELL_LEFS) $(LANE_LEF)" TOP_LIB_FILES="$(LIBS_SLOW) $(LANE_LIB)" \
  TOP_SDC=$(TOP_SDC_FUNC) STAGE_REPORT_DIR=$(TOP_REPORTS)

# From the clock tree on, the stages time the fast corner too.
LANE_FAST_LIB ?= $(if $(LANE_ROUTED),$(LANE_HANDOFF)/rdr_lane_ff.lib,$(LANE_VIEWS)/rdr_lane_fast.lib)
TOP_LATE_ENV = $(TOP_STAGE_ENV) TOP_FAST_LIB_FILES="$(LIBS_FAST) $(LANE_FAST_LIB)" TOP_SHIFT_SDC=$(TOP_SDC_SHIFT)

# A stage's stamp and database: output, script, input database, other inputs,
# environment, and a report to print
define top_stage_rules
$(TOP_BUILD)/$(1).stamp: $(3) flow/top/$(2).tcl $(TOP_SCRIPTS) $(4) FORCE
	$$(call stamp,$(3) flow/top/$(2).tcl $(TOP_SCRIPTS) $(4),PLATFORM_DIR)

$(TOP_BUILD)/$(1).def: $(TOP_BUILD)/$(1).stamp
	@echo "top: $(2) -> $$@"
	@$$($(5)) STAGE_INPUT=$(3) STAGE_OUTPUT=$$@ $$(PNR) flow/top/$(2).tcl > $(TOP_LOGS)/$(1).log 2>&1 \
	  || (tail -20 $(TOP_LOGS)/$(1).log; exit 1)
	$(if $(6),@cat $(6))
endef

.PHONY: top-cts top-route top-final

top-floorplan: $(TOP_BUILD)/2_3_scan.def
top-place: $(TOP_BUILD)/3_place.def
top-cts: $(TOP_BUILD)/4_cts.def
top-route: $(TOP_BUILD)/5_route.def
top-final: $(TOP_BUILD)/6_final.def $(TOP_BUILD)/6_final.gds $(TOP_BUILD)/6_final.png

$(eval $(call top_stage_rules,2_1_floorplan,floorplan,$(TOP_BUILD)/1_synth.v,$(LANE_LEF),TOP_STAGE_ENV))
$(eval $(call top_stage_rules,2_2_pdn,pdn,$(TOP_BUILD)/2_1_floorplan.def,,TOP_STAGE_ENV))
$(eval $(call top_stage_rules,2_3_scan,scan_swap,$(TOP_BUILD)/2_2_pdn.def,,TOP_STAGE_ENV))
$(eval $(call top_stage_rules,3_1_global_place,global_place,$(TOP_BUILD)/2_3_scan.def,$(TOP_SDC_FUNC),TOP_STAGE_ENV))
$(eval $(call top_stage_rules,3_2_scan_stitch,scan_stitch,$(TOP_BUILD)/3_1_global_place.def,,TOP_STAGE_ENV))
$(eval $(call top_stage_rules,3_3_repair,repair,$(TOP_BUILD)/3_2_scan_stitch.def,$(TOP_SDC_FUNC),TOP_STAGE_ENV))
$(eval $(call top_stage_rules,3_place,detail_place,$(TOP_BUILD)/3_3_repair.def,flow/spares.tcl,TOP_STAGE_ENV,$(TOP_REPORTS)/3_place_summary.rpt))
$(eval $(call top_stage_rules,4_1_cts,cts,$(TOP_BUILD)/3_place.def,$(TOP_SDC_FUNC) $(LANE_FAST_LIB),TOP_LATE_ENV,$(TOP_REPORTS)/4_cts_insertion.rpt $(TOP_REPORTS)/4_cts_slack.rpt))
$(eval $(call top_stage_rules,5_route,route,$(TOP_BUILD)/4_cts.def,$(TOP_SDC_FUNC) $(TOP_SDC_SHIFT) flow/route_hold.tcl,TOP_LATE_ENV,$(TOP_REPORTS)/5_route_slack.rpt))
$(eval $(call top_stage_rules,6_final,final,$(TOP_BUILD)/5_route.def,,TOP_LATE_ENV))

# Shift-mode hold in a session of its own, with only that mode's constraints
TOP_SHIFT_HOLD_INPUTS = $(TOP_BUILD)/4_1_cts.def flow/top/shift_hold.tcl $(TOP_SCRIPTS) $(TOP_SDC_SHIFT)
$(TOP_BUILD)/4_cts.stamp: $(TOP_SHIFT_HOLD_INPUTS) FORCE
	$(call stamp,$(TOP_SHIFT_HOLD_INPUTS),PLATFORM_DIR)

$(TOP_BUILD)/4_cts.def: $(TOP_BUILD)/4_cts.stamp
	@echo "top: shift_hold -> $@"
	@$(TOP_LATE_ENV) TOP_SDC=$(TOP_SDC_SHIFT) STAGE_INPUT=$(TOP_BUILD)/4_1_cts.def STAGE_OUTPUT=$@ $(PNR) flow/top/shift_hold.tcl \
	  > $(TOP_LOGS)/4_2_shift_hold.log 2>&1 || (tail -20 $(TOP_LOGS)/4_2_shift_hold.log; exit 1)
	@cat $(TOP_REPORTS)/4_shift_slack.rpt

# The layout's GDS takes the cells' GDS and the lane's, where the routed lane
# has handed it over. The reader takes LEF paths from the DEF's folder, so
# they are given whole.
LANE_GDS ?= $(wildcard $(LANE_BUILD)/6_final.gds)
TOP_GDS_FILES = $(wildcard $(PLATFORM_DIR)/gds/asap7sc7p5t_28_*_220121a.gds) $(LANE_GDS)

# GDS and picture of a routed top: its folder, log folder and label
define top_layout_rules
$(1)/6_final.gds.stamp: $(1)/6_final.def flow/top/merge_gds.py $$(TOP_GDS_FILES) $$(LANE_LEF) FORCE
	$$(call stamp,$(1)/6_final.def flow/top/merge_gds.py $$(TOP_GDS_FILES) $$(LANE_LEF),PLATFORM_DIR)

$(1)/6_final.gds: $(1)/6_final.gds.stamp
	@echo "$(3): GDS -> $$@"
	@klayout -zz -r flow/top/merge_gds.py -rd def=$(1)/6_final.def -rd out=$$@ -rd tech=$$(PLATFORM_DIR)/KLayout/asap7.lyt \
	  -rd lefs="$$(abspath $$(TECH_LEF) $$(CELL_LEFS) $$(LANE_LEF))" -rd gds="$$(abspath $$(TOP_GDS_FILES))" > $(2)/6_final_gds.log 2>&1 \
	  || (tail -20 $(2)/6_final_gds.log; exit 1)

$(1)/6_final.png.stamp: $(1)/6_final.def flow/top/picture.tcl FORCE
	$$(call stamp,$(1)/6_final.def flow/top/picture.tcl,PLATFORM_DIR)

$(1)/6_final.png: $(1)/6_final.png.stamp
	@echo "$(3): picture -> $$@"
	@QT_QPA_PLATFORM=offscreen TOP_LEF_FILES="$$(TECH_LEF) $$(CELL_LEFS) $$(LANE_LEF)" STAGE_INPUT=$(1)/6_final.def STAGE_OUTPUT=$$@ \
	  openroad -no_init -no_splash -exit flow/top/picture.tcl > $(2)/6_final_png.log 2>&1 \
	  || (tail -20 $(2)/6_final_png.log; exit 1)
endef

$(eval $(call top_layout_rules,$(TOP_BUILD),$(TOP_LOGS),top))

# SIGN-OFF, EARLY
# The configuration names the routed lane's hand-off views, so the lane is
# built through its views first where a clean build has none.
top-early: $(TOP_BUILD)/3_place.def
	$(MAKE) DESIGN=rdr_lane views
	signoff run signoff/$(TOP)$(GRADE_SUFFIX).toml --early $(TOP_BUILD)/3_place.def

# FLOORPLAN AND SCAN CHECK
# The placed top, the routed lane and the flow's settings against the
# floorplan and scan targets. The deliberately bad floorplan in tests/cases,
# which has no spare cells, checked with the placed lane, whose utilisation is
# a point below the routed one and whose spare cells are renamed out of the
# islands, must fail it on the items named below, and a crash there counts as
# a failure of the test.
TOP_CHECK_ENV = CHECK_LEF_FILES="$(TECH_LEF) $(CELL_LEFS) $(LANE_MACRO_LEFS) $(LANE_LEF)" \
  CHECK_LANE_DEF=$(LANE_BUILD)/6_final.def CHECK_TOP_SETTINGS=flow/top/settings.tcl \
  CHECK_LANE_CONFIG=flow/lane/config.mk CHECK_PENDING=signoff/pending \
  CHECK_LANE_PIN_TABLE=doc/pin_order_rdr_lane.rst CHECK_TOP_PIN_TABLE=doc/pin_order_$(TOP).rst
TOP_CHECK = $(OPENROAD_CHECK) -no_init -no_splash -exit checks/floorplan.tcl
OPENROAD_CHECK ?= openroad
BAD_CASE_FAILS = lane_utilisation lane_orientation channels keepout top_pin_sides top_scan_chains routing_layers top_pin_table \
  top_spare_count top_spare_reach lane_spare_count lane_spare_reach

top-check: $(TOP_BUILD)/3_place.def $(LANE_BUILD)/6_final.def $(LANE_LEF)
	@$(TOP_CHECK_ENV) CHECK_TOP_DEF=$(TOP_BUILD)/3_place.def $(TOP_CHECK) > $(TOP_REPORTS)/floorplan_check.rpt 2>&1; \
	  status=$$?; grep -E '^(PASS|FAIL|OPEN) |open on the pending|floorplan check:|Error' $(TOP_REPORTS)/floorplan_check.rpt; exit $$status

top-check-bad: $(LANE_BUILD)/3_place.def $(LANE_LEF) | $(TOP_REPORTS)
	@sed 's/spare_/extra_/g' $(LANE_BUILD)/3_place.def > $(TOP_REPORTS)/lane_without_spares.def
	@$(TOP_CHECK_ENV) CHECK_LANE_DEF=$(TOP_REPORTS)/lane_without_spares.def CHECK_TOP_DEF=tests/cases/floorplan_bad.def $(TOP_CHECK) > $(TOP_REPORTS)/floorplan_check_bad.rpt 2>&1; \
	  status=$$?; grep -E '^(PASS|FAIL|OPEN) |floorplan check:' $(TOP_REPORTS)/floorplan_check_bad.rpt; \
	  test $$status -ne 0 || { echo "the bad floorplan passed the check"; exit 1; }; \
	  for item in $(BAD_CASE_FAILS); do \
	    grep -q "^FAIL  $$item " $(TOP_REPORTS)/floorplan_check_bad.rpt || { echo "the bad floorplan did not fail $$item"; exit 1; }; \
	  done; echo "the bad floorplan fails as expected"

# CONTINUOUS INTEGRATION
# The bench, its coverage and its mutants run on the RTL in a folder of their
# own, so that a whole run's report is not emptied.
top-signoff-ci:
	signoff run signoff/$(TOP).toml -j $(THREADS) --only lock,design,bench,coverage,mutants --out build/signoff/ci_$(TOP)

# The parts run in this order, each timed, and the first failure stops the run.
# CI places the top only, so its scan shift check reads the placed top.
CI_PARTS = top-signoff-ci ci-flow ci-grade top-early top-check top-check-bad pin-order-bad four-state four-state-bad \
  scan-shift scan-shift-bad units units-bad bench-sim
CI_SETTINGS = SCAN_SHIFT_TOP=$(TOP_BUILD)/3_place.v

# The 1.2 GHz grade's lane through placement with its early sign-off. Its
# floorplan check needs the routed lane and the placed top of the grade,
# some ten minutes more, and runs in make signoff only.
.PHONY: ci-grade
ci-grade:
	@$(MAKE) --no-print-directory GRADE=1200 place early

ci:
	@for part in $(CI_PARTS); do \
	  start=$$(date +%s); \
	  $(MAKE) --no-print-directory $$part $(CI_SETTINGS) || { echo "ci: $$part failed"; exit 1; }; \
	  echo "ci: $$part took $$(( $$(date +%s) - start )) s"; \
	done

$(TOP_LOGS) $(TOP_REPORTS) $(LANE_VIEWS):
	mkdir -p $@

# SIGN-OFF
# Both grades from a clean build to GDS, with the ECO of both levels and the
# hand-off views, the sign-off command on every configuration, lanes first
# because each top's levels check reads its lane's report, then the
# project's own checks on the result. Up to SIGNOFF_JOBS runs go side by
# side, each with its log in SIGNOFF_LOGS. Each part runs even when an
# earlier one fails, the last line gives the exit status, and the target
# fails if any part did. A release run passes --release with the flags.
SIGNOFF_FLAGS ?= --record
SIGNOFF_CORES ?= 4
SIGNOFF_JOBS ?= 3
SIGNOFF_LOGS ?= build/signoff/logs
SIGNOFF_LANES = rdr_lane rdr_lane_change rdr_lane_1200
SIGNOFF_TOPS = $(TOP) $(TOP)_eco $(TOP)_change $(TOP)_1200 $(TOP)_1200_eco
SIGNOFF_CONFIGS = $(SIGNOFF_LANES) $(SIGNOFF_TOPS)
SIGNOFF_CHECKS = top-check top-check-bad flat-timing flat-timing-change equiv-final equiv-change equiv-fold-bad \
  scan-shift-change \
  eco-check eco-check-bad hierarchy-checks liberty-check \
  hold-margin hold-margin-bad power-table power-table-bad \
  handoff-gds-check scan-shift four-state
SIGNOFF_CHECKS_1200 = top-check flat-timing eco-check equiv-final hierarchy-checks power-table handoff-gds-check scan-shift \
  timing-classes

.PHONY: signoff-configs
signoff-configs:
	@echo $(SIGNOFF_CONFIGS)

define signoff_group
	printf '%s\n' $(1) | xargs -P $(SIGNOFF_JOBS) -I NAME sh -c \
	  'signoff run signoff/NAME.toml -j $(SIGNOFF_CORES) $(SIGNOFF_FLAGS) > $(SIGNOFF_LOGS)/NAME.log 2>&1; \
	   echo "NAME exit status $$?"; tail -1 $(SIGNOFF_LOGS)/NAME.log' | tee -a $(SIGNOFF_LOGS)/status.log
endef

signoff:
	@status=0; \
	$(MAKE) all || status=1; \
	mkdir -p $(SIGNOFF_LOGS); rm -f $(SIGNOFF_LOGS)/status.log; \
	$(call signoff_group,$(SIGNOFF_LANES)); \
	$(call signoff_group,$(SIGNOFF_TOPS)); \
	test "$$(grep -c ' exit status 0$$' $(SIGNOFF_LOGS)/status.log)" -eq $(words $(SIGNOFF_CONFIGS)) || status=1; \
	for check in $(SIGNOFF_CHECKS); do \
	  $(MAKE) $$check || { echo "signoff: $$check failed"; status=1; }; \
	done; \
	for check in $(SIGNOFF_CHECKS_1200); do \
	  $(MAKE) GRADE=1200 $$check || { echo "signoff: $$check of the 1.2 GHz grade failed"; status=1; }; \
	done; \
	echo "make signoff: exit status $$status"; exit $$status
