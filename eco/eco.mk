# ECO OF RELEASE 1.2
# Both levels as handed over. The released layouts are built by the flow
# unchanged; the ECO starts from them:
# - the lane keeps its layout whole and takes the constraint set of eco/,
#   whose source latency is what the released top delivers; its timing views
#   are written again from that set;
# - the top gets delay cells at the cause of its thinnest hold paths in flat
#   timing, from a list that flat timing of the released assembly gives, and
#   only the nets that they split are routed again.
FINAL_LANE = build/rdr_lane_eco
FINAL_TOP = build/calcite_rdr_eco
FINAL_LANE_SDC_FUNC = eco/rdr_lane.func.sdc
FINAL_LANE_SDC_SHIFT = eco/rdr_lane.shift.sdc

# Flat hold at FF to reach at every endpoint of the top, and the margin kept
# above it and above each lane output's budget in the constraint set
ECO_HOLD_TARGET = 5
ECO_MARGIN = 3
# The kit's smallest delay cell, in the threshold flavour of the top's logic
ECO_DELAY_CELL = HB1xp67_ASAP7_75t_R

.PHONY: eco eco-lane eco-top

eco: eco-lane eco-top

# LANE
# The routed lane's files are taken as they are, and its views are written
# from the corrected set, one corner a session, without driving cells.
FINAL_LANE_FILES = 6_final.odb 6_final.def 6_final.v 6_final.spef 6_final.gds
FINAL_LANE_VIEWS = $(FINAL_LANE)/views

eco-lane: $(addprefix $(FINAL_LANE)/,$(FINAL_LANE_FILES)) $(FINAL_LANE_VIEWS)/rdr_lane.lef \
  $(foreach corner,ss tt ff,$(FINAL_LANE_VIEWS)/rdr_lane_$(corner).lib) $(FINAL_LANE_VIEWS)/rdr_lane.v \
  $(FINAL_LANE_VIEWS)/rdr_lane.sdc

$(addprefix $(FINAL_LANE)/,$(FINAL_LANE_FILES)): $(FINAL_LANE)/%: $(LANE_BUILD)/% FORCE
	@mkdir -p $(FINAL_LANE)/logs
	@if ! cmp -s $< $@; then cp $< $@; echo "lane ECO: $@ from the released lane"; fi

$(FINAL_LANE_VIEWS)/rdr_lane.sdc: $(FINAL_LANE_SDC_FUNC) FORCE
	@mkdir -p $(FINAL_LANE_VIEWS)
	@grep -v set_driving_cell $< > $@.new
	@if cmp -s $@.new $@; then rm -f $@.new; else mv -f $@.new $@; fi

$(FINAL_LANE_VIEWS)/rdr_lane.v: $(FINAL_LANE)/6_final.v
	@if ! cmp -s $< $@; then cp $< $@; fi

FINAL_LANE_VIEW_INPUTS = $(FINAL_LANE)/6_final.odb $(FINAL_LANE)/6_final.spef $(FINAL_LANE_VIEWS)/rdr_lane.sdc flow/views.tcl
$(FINAL_LANE_VIEWS)/views.stamp: $(FINAL_LANE_VIEW_INPUTS) FORCE
	$(call stamp,$(FINAL_LANE_VIEW_INPUTS),LIBS_SLOW LIBS_TYPICAL LIBS_FAST LANE_MACRO_LIBS)

final_lane_libs_ss = $(LIBS_SLOW) $(LANE_MACRO_LIBS)
final_lane_libs_tt = $(LIBS_TYPICAL) $(LANE_MACRO_LIBS)
final_lane_libs_ff = $(LIBS_FAST) $(LANE_MACRO_LIBS)

$(FINAL_LANE_VIEWS)/rdr_lane.lef $(FINAL_LANE_VIEWS)/rdr_lane_ss.lib &: $(FINAL_LANE_VIEWS)/views.stamp
	@echo "lane ECO: abstract and slow timing view"
	@BUILD_DIR=$(FINAL_LANE) VIEW_CORNER=ss VIEW_LIBS="$(final_lane_libs_ss)" VIEW_SDC=$(FINAL_LANE_VIEWS)/rdr_lane.sdc \
	  VIEW_LIB=$(FINAL_LANE_VIEWS)/rdr_lane_ss.lib VIEW_LEF=$(FINAL_LANE_VIEWS)/rdr_lane.lef \
	  $(PNR) flow/views.tcl > $(FINAL_LANE)/logs/views_ss.log 2>&1 || (tail -20 $(FINAL_LANE)/logs/views_ss.log; exit 1)

$(FINAL_LANE_VIEWS)/rdr_lane_tt.lib $(FINAL_LANE_VIEWS)/rdr_lane_ff.lib: $(FINAL_LANE_VIEWS)/rdr_lane_%.lib: $(FINAL_LANE_VIEWS)/views.stamp
	@echo "lane ECO: timing view at $*"
	@BUILD_DIR=$(FINAL_LANE) VIEW_CORNER=$* VIEW_LIBS="$(final_lane_libs_$*)" VIEW_SDC=$(FINAL_LANE_VIEWS)/rdr_lane.sdc \
	  VIEW_LIB=$@ $(PNR) flow/views.tcl > $(FINAL_LANE)/logs/views_$*.log 2>&1 || (tail -20 $(FINAL_LANE)/logs/views_$*.log; exit 1)

# TOP
# Flat timing of the released assembly, with the top's parasitics extracted
# from its routed layout, gives the target list (at FF) and the figures that
# the ECO is judged against (make eco-check).
ECO_RELEASE_FLAT = $(FINAL_TOP)/release_flat
ECO_TARGETS = $(FINAL_TOP)/targets.tsv
ECO_RELEASE_TABLES = $(foreach corner,ss ff,$(addprefix $(ECO_RELEASE_FLAT)/flat_$(corner),.rpt _ports.tsv _port_times.tsv _top_endpoints.tsv))

$(ECO_RELEASE_TABLES) &: $(TOP_BUILD)/6_final.def $(LANE_BUILD)/6_final.v $(LANE_BUILD)/6_final.spef checks/flat_timing.tcl
	@echo "top ECO: flat timing of the released assembly"
	@mkdir -p $(ECO_RELEASE_FLAT)
	@$(MAKE) --no-print-directory flat-timing FLAT_DIR=$(ECO_RELEASE_FLAT) FLAT_TOP_BUILD=$(TOP_BUILD) \
	  FLAT_TOP_SPEF=$(ECO_RELEASE_FLAT)/calcite_rdr_6_final.spef > $(ECO_RELEASE_FLAT).log 2>&1 \
	  || { tail -20 $(ECO_RELEASE_FLAT).log; exit 1; }

$(ECO_TARGETS): $(ECO_RELEASE_FLAT)/flat_ff_port_times.tsv $(ECO_RELEASE_FLAT)/flat_ff_top_endpoints.tsv eco/targets.py \
    checks/hierarchy.py signoff/rdr_lane.common.toml
	@mkdir -p $(FINAL_TOP)
	@python3 eco/targets.py --port-times $(ECO_RELEASE_FLAT)/flat_ff_port_times.tsv \
	  --endpoints $(ECO_RELEASE_FLAT)/flat_ff_top_endpoints.tsv --lane-config signoff/rdr_lane.common.toml \
	  --hold-target $(ECO_HOLD_TARGET) --margin $(ECO_MARGIN) --out $@ > $(FINAL_TOP)/targets.log \
	  || { cat $(FINAL_TOP)/targets.log; rm -f $@; exit 1; }
	@tail -1 $(FINAL_TOP)/targets.log

# The ECO stage: delay cells, legalisation of the new cells only, routing of
# the split nets, fill, and extracted timing
ECO_TOP_INPUTS = $(TOP_BUILD)/6_final.def $(ECO_TARGETS) eco/top_hold.tcl $(TOP_SCRIPTS) $(TOP_SDC_FUNC) $(LANE_FAST_LIB)
$(FINAL_TOP)/6_final.stamp: $(ECO_TOP_INPUTS) FORCE
	@mkdir -p $(FINAL_TOP)/logs $(FINAL_TOP)/reports
	$(call stamp,$(ECO_TOP_INPUTS),PLATFORM_DIR ECO_DELAY_CELL)

$(FINAL_TOP)/6_final.def: $(FINAL_TOP)/6_final.stamp
	@echo "top ECO: delay cells -> $@"
	@$(TOP_LATE_ENV) STAGE_REPORT_DIR=$(FINAL_TOP)/reports ECO_TARGETS=$(ECO_TARGETS) ECO_DELAY_CELL=$(ECO_DELAY_CELL) \
	  STAGE_INPUT=$(TOP_BUILD)/6_final.def STAGE_OUTPUT=$@ $(PNR) eco/top_hold.tcl > $(FINAL_TOP)/logs/6_eco.log 2>&1 \
	  || (tail -20 $(FINAL_TOP)/logs/6_eco.log; exit 1)
	@cat $(FINAL_TOP)/reports/eco_slack.rpt

$(FINAL_TOP)/6_final.v: $(FINAL_TOP)/6_final.def ;

# GDS and picture, as at the released top
$(eval $(call top_layout_rules,$(FINAL_TOP),$(FINAL_TOP)/logs,top ECO))

eco-top: $(FINAL_TOP)/6_final.def $(FINAL_TOP)/6_final.gds $(FINAL_TOP)/6_final.png

# ECO CHECK
# The ECO against its own targets, from flat timing of its assembly (make
# flat-timing) and of the released one: flat hold at FF at least 5 ps in the
# top and every lane copy, setup at SS no more than 5 ps worse than released
# in the top, each copy and each port group of each copy, every lane port in
# every copy within the lane's constraint set, and the set's source latency
# true of the clock's arrival at the lane pins.
ECO_SETUP_LOSS = 5
ECO_CHECK = python3 checks/hierarchy.py eco --lane-config signoff/rdr_lane.common.toml \
  --hold-target $(ECO_HOLD_TARGET) --setup-loss $(ECO_SETUP_LOSS)
ECO_CHECK_DIR = build/checks/eco

.PHONY: eco-check eco-check-bad

eco-check: $(ECO_RELEASE_TABLES)
	@mkdir -p $(ECO_CHECK_DIR)
	@$(ECO_CHECK) --eco $(FLAT_DIR) --release $(ECO_RELEASE_FLAT) --lane-sdc $(FINAL_LANE_SDC_FUNC) \
	  > $(ECO_CHECK_DIR)/eco_check.rpt 2>&1; status=$$?; \
	  grep -v '^PASS' $(ECO_CHECK_DIR)/eco_check.rpt; exit $$status

# The released assembly with the released constraint set must fail the hold
# target at the top, the cand_ outputs' hold budget and the source latency.
eco-check-bad: $(ECO_RELEASE_TABLES)
	@mkdir -p $(ECO_CHECK_DIR)
	@$(ECO_CHECK) --eco $(ECO_RELEASE_FLAT) --release $(ECO_RELEASE_FLAT) --lane-sdc constraints/rdr_lane.func.sdc \
	  > $(ECO_CHECK_DIR)/eco_check_bad.rpt 2>&1; status=$$?; \
	  grep -v '^PASS' $(ECO_CHECK_DIR)/eco_check_bad.rpt; \
	  test $$status -ne 0 || { echo "the released assembly passed the ECO check"; exit 1; }; \
	  for item in "flat hold at FF, top" "cand_ outputs of u_lane2, output -min" "source latency of the set"; do \
	    grep -q "^FAIL  $$item" $(ECO_CHECK_DIR)/eco_check_bad.rpt || { echo "the released assembly did not fail '$$item'"; exit 1; }; \
	  done; echo "the released assembly fails the ECO check as expected"

# LANE LAYOUT
# The lane's ECO changes its constraint set only: its layout files must be
# the released lane's, byte for byte. A lane DEF with one cell moved must fail.
.PHONY: eco-lane-check eco-lane-check-bad

# Each layout file of one folder against the other's: reference, candidate, files
define lane_compare
	status=0; for file in $(3); do \
	  if cmp -s $(1)/$$file $(2)/$$file; then echo "PASS  $$file is the released lane's"; \
	  else echo "FAIL  $$file differs from the released lane's"; status=1; fi; \
	done; exit $$status
endef

eco-lane-check: $(addprefix $(FINAL_LANE)/,$(FINAL_LANE_FILES))
	@$(call lane_compare,$(LANE_BUILD),$(FINAL_LANE),$(FINAL_LANE_FILES))

eco-lane-check-bad: $(LANE_BUILD)/6_final.def
	@mkdir -p $(ECO_CHECK_DIR)/lane_bad
	@awk '!done && /^    - .* \+ PLACED \( [0-9]+ [0-9]+ \)/ { sub(/\( [0-9]+ /, "( 0 "); done = 1 } { print }' $< \
	  > $(ECO_CHECK_DIR)/lane_bad/6_final.def
	@( $(call lane_compare,$(LANE_BUILD),$(ECO_CHECK_DIR)/lane_bad,6_final.def) ) > $(ECO_CHECK_DIR)/lane_bad.log 2>&1 \
	  && { cat $(ECO_CHECK_DIR)/lane_bad.log; echo "a lane with one cell moved passed"; exit 1; }; \
	  grep -q "^FAIL  6_final.def differs" $(ECO_CHECK_DIR)/lane_bad.log || { cat $(ECO_CHECK_DIR)/lane_bad.log; exit 1; }; \
	  echo "a lane with one cell moved fails the layout check as expected"

# RUN RECORD
# The ECO's targets with their flat figures before and after, and the worst
# slack through each lane port of each copy before and after, for the run
# record (runs/eco_targets.rst and runs/eco_port_slack.rst, committed with
# their generators).
.PHONY: eco-record
eco-record: $(ECO_TARGETS) $(ECO_RELEASE_TABLES)
	python3 eco/targets.py record --targets $(ECO_TARGETS) --release $(ECO_RELEASE_FLAT) --eco $(FLAT_DIR) \
	  --out runs/eco_targets.rst
	python3 checks/hierarchy.py ports --ss $(FLAT_DIR)/flat_ss_ports.tsv --ff $(FLAT_DIR)/flat_ff_ports.tsv \
	  --before-ss $(ECO_RELEASE_FLAT)/flat_ss_ports.tsv --before-ff $(ECO_RELEASE_FLAT)/flat_ff_ports.tsv \
	  --out runs/eco_port_slack.rst
