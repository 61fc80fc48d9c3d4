# HOLD ECO OF THE TOP
# The top is handed over after an ECO on its routed layout, which the flow
# builds unchanged. Flat timing of that layout with the routed lanes gives a
# list of the thinnest hold paths at FF, and the ECO puts a delay cell at
# the cause of each. Only the nets that the cells split are routed again.
# The lanes are handed over as their flow builds them.
FINAL_LANE = $(LANE_BUILD)
FINAL_TOP = build/calcite_rdr$(GRADE_SUFFIX)_eco
FINAL_LANE_SDC_FUNC = constraints/rdr_lane$(GRADE_SUFFIX).func.sdc
FINAL_LANE_SDC_SHIFT = constraints/rdr_lane.shift.sdc
# The sign-off file that holds the lane's functional port budgets
LANE_BUDGETS = $(if $(GRADE),signoff/rdr_lane_$(GRADE).toml,signoff/rdr_lane.budgets.toml)

# Flat hold at FF to reach at every endpoint of the top, and the margin kept
# above it and above each lane output's budget in the constraint set. The
# sign-off read the top's hold up to 3.6 ps lower than flat timing with the
# flow's extraction (a scan input in ingress station 2), so the margin is 5.
ECO_HOLD_TARGET = 5
ECO_MARGIN = $(if $(GRADE),2,5)
# The 1.2 GHz grade's top has less setup slack on the ingress paths, where a
# margin of 5 ps put 226 cells in and took flat setup there from +34.9 to
# -2.3 ps, so its endpoints keep a margin of 2 ps and the lane outputs, whose
# paths in the top have setup to spare, that of 5 ps. The kit's delay cell
# took up to 78 ps at SS on an ingress path for some 10 ps at FF, and the
# smallest RVT buffer costs less setup for its hold, so the grade takes that,
# counted 5 ps a cell at FF.
ECO_PORT_MARGIN = 5
# The kit's smallest delay cell, in the threshold flavour of the top's logic,
# and the least delay in ps that one gives at FF: a pin takes one cell for
# each such step of its shortfall
ECO_DELAY_CELL = $(if $(GRADE),BUFx2_ASAP7_75t_R,HB1xp67_ASAP7_75t_R)
ECO_CELL_DELAY = $(if $(GRADE),5,10)

.PHONY: eco eco-top

eco: eco-top

# TOP
# Flat timing of the released assembly, with the top's parasitics extracted
# from its routed layout, gives the target list (at FF) and the figures that
# the ECO is judged against (make eco-check). Its misses are what the ECO
# mends, so they are listed and do not stop it, but the run must finish at
# both corners.
ECO_RELEASE_FLAT = $(FINAL_TOP)/release_flat
ECO_TARGETS = $(FINAL_TOP)/targets.tsv
ECO_RELEASE_TABLES = $(foreach corner,ss ff,$(addprefix $(ECO_RELEASE_FLAT)/flat_$(corner),.rpt _ports.tsv _port_times.tsv _top_endpoints.tsv))

$(ECO_RELEASE_TABLES) &: $(TOP_BUILD)/6_final.def $(LANE_BUILD)/6_final.v $(LANE_BUILD)/6_final.spef checks/flat_timing.tcl checks/session.tcl
	@echo "top ECO: flat timing of the released assembly"
	@mkdir -p $(ECO_RELEASE_FLAT)
	@$(MAKE) --no-print-directory flat-timing FLAT_DIR=$(ECO_RELEASE_FLAT) FLAT_TOP_BUILD=$(TOP_BUILD) \
	  FLAT_TOP_SPEF=$(ECO_RELEASE_FLAT)/calcite_rdr_6_final.spef > $(ECO_RELEASE_FLAT).log 2>&1; \
	  for corner in ss ff; do \
	    grep -q "^flat timing $$corner: [0-9]* checks failed" $(ECO_RELEASE_FLAT)/flat_$$corner.rpt 2>/dev/null \
	      || { tail -20 $(ECO_RELEASE_FLAT).log; echo "top ECO: flat timing of the released assembly did not finish at $$corner"; exit 1; }; \
	  done; \
	  grep -h "^FAIL" $(ECO_RELEASE_FLAT)/flat_ss.rpt $(ECO_RELEASE_FLAT)/flat_ff.rpt | sed 's/^/released assembly: /'; true

$(ECO_TARGETS): $(ECO_RELEASE_FLAT)/flat_ff_port_times.tsv $(ECO_RELEASE_FLAT)/flat_ff_top_endpoints.tsv eco/targets.py \
    checks/hierarchy.py $(LANE_BUDGETS)
	@mkdir -p $(FINAL_TOP)
	@python3 eco/targets.py --port-times $(ECO_RELEASE_FLAT)/flat_ff_port_times.tsv \
	  --endpoints $(ECO_RELEASE_FLAT)/flat_ff_top_endpoints.tsv --lane-config $(LANE_BUDGETS) \
	  --hold-target $(ECO_HOLD_TARGET) --margin $(ECO_MARGIN) --port-margin $(ECO_PORT_MARGIN) --out $@ > $(FINAL_TOP)/targets.log \
	  || { cat $(FINAL_TOP)/targets.log; rm -f $@; exit 1; }
	@tail -1 $(FINAL_TOP)/targets.log

# The ECO stage: delay cells, legalisation of the new cells only, routing of
# the split nets, fill, and extracted timing
ECO_TOP_INPUTS = $(TOP_BUILD)/6_final.def $(ECO_TARGETS) eco/top_hold.tcl eco/pins.tcl $(TOP_SCRIPTS) $(TOP_SDC_FUNC) $(LANE_FAST_LIB)
$(FINAL_TOP)/6_final.stamp: $(ECO_TOP_INPUTS) FORCE
	@mkdir -p $(FINAL_TOP)/logs $(FINAL_TOP)/reports
	$(call stamp,$(ECO_TOP_INPUTS),PLATFORM_DIR ECO_DELAY_CELL ECO_CELL_DELAY ECO_MARGIN ECO_PORT_MARGIN ECO_SETUP_LOSS)

$(FINAL_TOP)/6_final.def: $(FINAL_TOP)/6_final.stamp
	@echo "top ECO: delay cells -> $@"
	@$(TOP_LATE_ENV) STAGE_REPORT_DIR=$(FINAL_TOP)/reports ECO_TARGETS=$(ECO_TARGETS) ECO_DELAY_CELL=$(ECO_DELAY_CELL) \
	  ECO_CELL_DELAY=$(ECO_CELL_DELAY) ECO_MARGIN=$(ECO_MARGIN) ECO_SETUP_LOSS=$(ECO_SETUP_LOSS) STAGE_INPUT=$(TOP_BUILD)/6_final.def STAGE_OUTPUT=$@ $(PNR) eco/top_hold.tcl > $(FINAL_TOP)/logs/6_eco.log 2>&1 \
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
ECO_CHECK = python3 checks/hierarchy.py eco --lane-config $(LANE_BUDGETS) \
  --hold-target $(ECO_HOLD_TARGET) --setup-loss $(ECO_SETUP_LOSS) $(ECO_GRADE_CHECK)
# The 1.2 GHz grade's period, its lane pins held within 10 ps of the set's
# latency in place of the latest arrival, and its setup target of +5 ps in
# flat timing in place of the loss against the top as built, since no
# earlier release of the grade has handed its top over
ECO_GRADE_CHECK = $(if $(GRADE),--period 833 --latency-window 10 --setup-target 5)
ECO_CHECK_DIR = $(CHECKS_DIR)/eco

.PHONY: eco-check eco-check-bad

eco-check: $(ECO_RELEASE_TABLES)
	@mkdir -p $(ECO_CHECK_DIR)
	@$(ECO_CHECK) --eco $(FLAT_DIR) --release $(ECO_RELEASE_FLAT) --lane-sdc $(FINAL_LANE_SDC_FUNC) \
	  > $(ECO_CHECK_DIR)/eco_check.rpt 2>&1; status=$$?; \
	  grep -v '^PASS' $(ECO_CHECK_DIR)/eco_check.rpt; exit $$status

# The released assembly must fail a cand_ budget that the ECO mends, and a
# copy of the lane's set with release 1.2's source latency (221 ps) must
# fail the source latency.
ECO_BAD_SDC = $(ECO_CHECK_DIR)/rdr_lane.func.late.sdc
ECO_BAD_ITEMS = "cand_ outputs of u_lane2, output -min" "source latency of the set"

eco-check-bad: $(ECO_RELEASE_TABLES)
	@mkdir -p $(ECO_CHECK_DIR)
	@sed 's/^set_clock_latency -source [0-9.]* /set_clock_latency -source 221 /' $(FINAL_LANE_SDC_FUNC) > $(ECO_BAD_SDC)
	@grep -q '^set_clock_latency -source 221 ' $(ECO_BAD_SDC) || { echo "no source latency to change in $(FINAL_LANE_SDC_FUNC)"; exit 1; }
	@$(ECO_CHECK) --eco $(ECO_RELEASE_FLAT) --release $(ECO_RELEASE_FLAT) --lane-sdc $(ECO_BAD_SDC) \
	  > $(ECO_CHECK_DIR)/eco_check_bad.rpt 2>&1; status=$$?; \
	  grep -v '^PASS' $(ECO_CHECK_DIR)/eco_check_bad.rpt; \
	  test $$status -ne 0 || { echo "the released assembly passed the ECO check"; exit 1; }; \
	  for item in $(ECO_BAD_ITEMS); do \
	    grep -q "^FAIL  $$item" $(ECO_CHECK_DIR)/eco_check_bad.rpt || { echo "the released assembly did not fail '$$item'"; exit 1; }; \
	  done; echo "the released assembly fails the ECO check as expected"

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
