# HIERARCHY CHECKS
# Targets that the sign-off command does not measure across the levels: flat
# timing of the top with every lane copy, clock insertion delay and skew
# through the hierarchy, the SLVT share of each level, and the two levels'
# static IR drops added per rail. The specification's limits:
FLAT_INSERTION_LIMIT = 600 # ps, clk port to every register
FLAT_SKEW_LIMIT = 100      # ps, over the registers of the top and all lanes
SLVT_LIMIT = 35            # % of cells, each level
IR_LIMIT = 2               # % of the supply, each rail, both levels added
ifeq ($(GRADE),)
IR_LANE_SHARE = 0.5
IR_TOP_SHARE = 1.5
else
IR_LANE_SHARE = 0.6
IR_TOP_SHARE = 1.4
endif

CHECKS_DIR ?= build/checks$(GRADE_SUFFIX)

# FLAT TIMING
# One session a corner reads the top's netlist of the chosen stage, the routed
# lane's netlist as the module of every copy, the lane's parasitics under each
# copy and the top's own. The top's parasitics are extracted here from its
# routed layout unless its flow wrote them. FLAT_TOP_SPEF=none times a top
# without them (a placed one, say), and that run fails on the missing
# parasitics while it still reports every figure.
FLAT_STAGE ?= 6_final
FLAT_DIR ?= $(CHECKS_DIR)/flat_timing
# The top as handed over, after its ECO
FLAT_TOP_BUILD ?= $(FINAL_TOP)
FLAT_TOP_NETLIST ?= $(FLAT_TOP_BUILD)/$(FLAT_STAGE).v
FLAT_TOP_SPEF ?= $(or $(wildcard $(FLAT_TOP_BUILD)/$(FLAT_STAGE).spef),$(FLAT_DIR)/calcite_rdr_$(FLAT_STAGE).spef)
FLAT_LANE_NETLIST ?= $(LANE_BUILD)/6_final.v
FLAT_LANE_SPEF ?= $(LANE_BUILD)/6_final.spef
# Hold and setup inside the lanes are judged on the lane's parasitics as the
# sign-off extracted them for its own run, one file a corner, where a whole
# run of this lane layout has kept them, and else on the flow's.
FLAT_LANE_DEF ?= $(LANE_BUILD)/6_final.def
FLAT_LANE_SIGNOFF ?= build/signoff/rdr_lane$(GRADE_SUFFIX)
flat_signoff_spef = $(shell python3 checks/signoff_parasitics.py $(FLAT_LANE_SIGNOFF) $(FLAT_LANE_DEF) $(1))
FLAT_LANE_SPEF_ss ?= $(or $(call flat_signoff_spef,SS),$(FLAT_LANE_SPEF))
FLAT_LANE_SPEF_ff ?= $(or $(call flat_signoff_spef,FF),$(FLAT_LANE_SPEF))
FLAT_LANE_LEF ?= $(or $(LANE_LEF),$(LANE_BUILD)/views/rdr_lane.lef)
FLAT_SDC ?= constraints/calcite_rdr$(GRADE_SUFFIX).func.sdc
# The 1.2 GHz grade holds each lane clock pin within 10 ps of its lane set's
# source latency at the slow corner.
FLAT_LANE_PIN_LATENCY ?= $(if $(GRADE),$(FLOW_SOURCE_LATENCY))
FLAT_LANE_PIN_WINDOW = 10
# The port tables of an earlier run, for the record before and after a rebudget
FLAT_BEFORE ?=

flat_libs_ss = $(LIBS_SLOW) $(MACRO_LIBS)
flat_libs_ff = $(LIBS_FAST) $(MACRO_LIBS)
FLAT_ENV = THREADS=$(THREADS) FLAT_REPORT_DIR=$(FLAT_DIR) FLAT_SDC=$(FLAT_SDC) \
  FLAT_TOP_NETLIST=$(FLAT_TOP_NETLIST) FLAT_TOP_SPEF=$(FLAT_TOP_SPEF) \
  FLAT_LANE_NETLIST=$(FLAT_LANE_NETLIST) FLAT_LANE_SPEF=$(FLAT_LANE_SPEF) \
  FLAT_LEF_FILES="$(TECH_LEF) $(CELL_LEFS) $(MACRO_LEFS)" \
  FLAT_INSERTION_LIMIT=$(FLAT_INSERTION_LIMIT) FLAT_SKEW_LIMIT=$(FLAT_SKEW_LIMIT) \
  FLAT_LANE_PIN_LATENCY=$(FLAT_LANE_PIN_LATENCY) FLAT_LANE_PIN_WINDOW=$(FLAT_LANE_PIN_WINDOW)

.PHONY: flat-timing flat-timing-ss flat-timing-ff flat-timing-bad hierarchy-checks hierarchy-checks-bad

# A session that stops early leaves no summary line, which fails the run.
define flat_session
	@test -n "$(strip $(LIBS_SLOW))" -a -n "$(strip $(MACRO_LIBS))" \
	  || { echo "flat-timing: no Liberty files; the lane's settings give them (DESIGN=rdr_lane)"; exit 1; }
	@mkdir -p $(FLAT_DIR)
	@rm -f $(FLAT_DIR)/flat_$(1).rpt $(FLAT_DIR)/flat_$(1)_ports.tsv
	@echo "flat timing at $(1): $(FLAT_TOP_NETLIST) with four copies of $(FLAT_LANE_NETLIST), lane parasitics $(FLAT_LANE_SPEF_$(1))"
	@$(FLAT_ENV) FLAT_LANE_SPEF=$(FLAT_LANE_SPEF_$(1)) FLAT_CORNER=$(1) FLAT_LIB_FILES="$(flat_libs_$(1))" $(PNR) checks/flat_timing.tcl \
	  > $(FLAT_DIR)/flat_$(1).log 2>&1 || true
endef

define flat_verdict
	report=$(FLAT_DIR)/flat_$(1).rpt; \
	if grep -q "^flat timing $(1): " $$report 2>/dev/null; then \
	  grep -E '^(PASS|FAIL) |insertion_m|skew_ps|^flat timing' $$report; \
	  grep -q "^flat timing $(1): 0 checks failed" $$report || status=1; \
	else \
	  echo "FAIL  flat timing at $(1) did not finish:"; tail -n 5 $(FLAT_DIR)/flat_$(1).log; status=1; \
	fi
endef

flat-timing-ss flat-timing-ff: flat-timing-%: $(filter-out none,$(FLAT_TOP_SPEF))
	$(call flat_session,$*)
	@status=0; $(call flat_verdict,$*); exit $$status

flat-timing: $(filter-out none,$(FLAT_TOP_SPEF))
	$(call flat_session,ss)
	$(call flat_session,ff)
	@status=0; \
	$(call flat_verdict,ss); \
	$(call flat_verdict,ff); \
	python3 checks/hierarchy.py ports --ss $(FLAT_DIR)/flat_ss_ports.tsv --ff $(FLAT_DIR)/flat_ff_ports.tsv \
	  $(if $(FLAT_BEFORE),--before-ss $(FLAT_BEFORE)/flat_ss_ports.tsv --before-ff $(FLAT_BEFORE)/flat_ff_ports.tsv) \
	  --out $(FLAT_DIR)/port_slack.rst || status=1; \
	exit $$status

# Top parasitics from the routed layout, with the lane as its abstract
$(FLAT_DIR)/calcite_rdr_%.spef: $(FLAT_TOP_BUILD)/%.def checks/top_parasitics.tcl
	@mkdir -p $(FLAT_DIR)
	@echo "flat timing: extracting the top's parasitics from $<"
	@THREADS=$(THREADS) TOP_PARASITICS_DEF=$< TOP_PARASITICS_SPEF=$@ TOP_PARASITICS_RULES=$(RCX_RULES) \
	  TOP_PARASITICS_LEF_FILES="$(TECH_LEF) $(CELL_LEFS) $(FLAT_LANE_LEF)" $(PNR) checks/top_parasitics.tcl \
	  > $(FLAT_DIR)/calcite_rdr_$*_spef.log 2>&1 || { tail -5 $(FLAT_DIR)/calcite_rdr_$*_spef.log; exit 1; }

# BAD INPUTS FOR FLAT TIMING
# Each must fail: the top with its clock root buffer tied off, so that no
# clock reaches the registers, a lane whose parasitics are missing, and a
# skew limit that is not a number.
FLAT_BAD_DIR = $(CHECKS_DIR)/flat_timing_bad

flat-timing-bad: $(filter-out none,$(FLAT_TOP_SPEF))
	@mkdir -p $(FLAT_BAD_DIR)
	@sed 's/\.A(clk),/.A(1'"'"'b0),/' $(FLAT_TOP_NETLIST) > $(FLAT_BAD_DIR)/calcite_rdr_no_clock.v
	@! cmp -s $(FLAT_TOP_NETLIST) $(FLAT_BAD_DIR)/calcite_rdr_no_clock.v \
	  || { echo "flat-timing-bad: no clock root buffer found to cut"; exit 1; }
	@status=0; \
	$(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) flat-timing FLAT_DIR=$(FLAT_BAD_DIR)/no_clock \
	  FLAT_TOP_NETLIST=$(FLAT_BAD_DIR)/calcite_rdr_no_clock.v FLAT_TOP_SPEF=$(FLAT_TOP_SPEF) \
	  > $(FLAT_BAD_DIR)/no_clock.log 2>&1 && { echo "the top without a clock passed flat timing"; status=1; }; \
	grep -q "^FAIL  a clock reaches every register" $(FLAT_BAD_DIR)/no_clock/flat_ss.rpt \
	  || { echo "the top without a clock did not fail the clock check"; status=1; }; \
	$(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) flat-timing FLAT_DIR=$(FLAT_BAD_DIR)/no_lane_spef \
	  FLAT_LANE_SPEF=$(FLAT_BAD_DIR)/missing.spef FLAT_TOP_SPEF=$(FLAT_TOP_SPEF) \
	  > $(FLAT_BAD_DIR)/no_lane_spef.log 2>&1 && { echo "a missing lane SPEF passed flat timing"; status=1; }; \
	grep -q "missing or empty input" $(FLAT_BAD_DIR)/no_lane_spef/flat_ss.log \
	  || { echo "a missing lane SPEF did not stop the session"; status=1; }; \
	$(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) flat-timing FLAT_DIR=$(FLAT_BAD_DIR)/bad_limit \
	  FLAT_SKEW_LIMIT=1O0 FLAT_TOP_SPEF=$(FLAT_TOP_SPEF) \
	  > $(FLAT_BAD_DIR)/bad_limit.log 2>&1 && { echo "a skew limit of 1O0 passed flat timing"; status=1; }; \
	test $$status -eq 0 && echo "the bad inputs fail flat timing as expected"; exit $$status

# SLVT SHARE AND IR DROP
# The IR drops come from each level's sign-off report.
HIERARCHY_LANE_NETLIST ?= $(FLAT_LANE_NETLIST)
HIERARCHY_TOP_NETLIST ?= $(FLAT_TOP_NETLIST)
HIERARCHY_LANE_REPORT ?= build/signoff/rdr_lane$(GRADE_SUFFIX)/report.json
HIERARCHY_TOP_REPORT ?= build/signoff/$(notdir $(FINAL_TOP))/report.json
HIERARCHY_REPORT = $(CHECKS_DIR)/hierarchy.rpt

define hierarchy_run
	status=0; \
	python3 checks/hierarchy.py slvt rdr_lane=$(1) calcite_rdr=$(2) --limit $(SLVT_LIMIT) || status=1; \
	python3 checks/hierarchy.py ir --lane $(3) --top $(4) \
	  --lane-limit $(IR_LANE_SHARE) --top-limit $(IR_TOP_SHARE) --limit $(IR_LIMIT) || status=1; \
	exit $$status
endef

hierarchy-checks:
	@mkdir -p $(CHECKS_DIR)
	@( $(call hierarchy_run,$(HIERARCHY_LANE_NETLIST),$(HIERARCHY_TOP_NETLIST),$(HIERARCHY_LANE_REPORT),$(HIERARCHY_TOP_REPORT)) ) \
	  > $(HIERARCHY_REPORT) 2>&1; status=$$?; cat $(HIERARCHY_REPORT); exit $$status

# The case files hold a netlist over the SLVT limit, one with a statement
# that is no instance, sign-off reports whose drops add past the limit, and
# one whose drop is no number. Each must fail its check.
HIERARCHY_CASES = tests/cases/hierarchy
hierarchy-checks-bad:
	@mkdir -p $(CHECKS_DIR)
	@( \
	  python3 checks/hierarchy.py slvt rdr_lane=$(HIERARCHY_CASES)_slvt.v --limit $(SLVT_LIMIT) \
	    && echo "UNEXPECTED PASS slvt"; \
	  python3 checks/hierarchy.py slvt rdr_lane=$(HIERARCHY_CASES)_unparsed.v --limit $(SLVT_LIMIT) \
	    && echo "UNEXPECTED PASS unparsed"; \
	  python3 checks/hierarchy.py ir --lane $(HIERARCHY_CASES)_ir_lane.json --top $(HIERARCHY_CASES)_ir_top.json \
	    --lane-limit $(IR_LANE_SHARE) --top-limit $(IR_TOP_SHARE) --limit $(IR_LIMIT) && echo "UNEXPECTED PASS ir"; \
	  python3 checks/hierarchy.py ir --lane $(HIERARCHY_CASES)_ir_lane.json --top $(HIERARCHY_CASES)_ir_garbled.json \
	    --lane-limit $(IR_LANE_SHARE) --top-limit $(IR_TOP_SHARE) --limit $(IR_LIMIT) && echo "UNEXPECTED PASS garbled"; \
	  python3 checks/hierarchy.py ir --lane $(HIERARCHY_CASES)_ir_lane.json --top $(CHECKS_DIR)/missing.json \
	    --lane-limit $(IR_LANE_SHARE) --top-limit $(IR_TOP_SHARE) --limit $(IR_LIMIT) && echo "UNEXPECTED PASS missing"; \
	  true ) > $(CHECKS_DIR)/hierarchy_bad.rpt 2>&1
	@cat $(CHECKS_DIR)/hierarchy_bad.rpt
	@! grep -q "UNEXPECTED PASS" $(CHECKS_DIR)/hierarchy_bad.rpt || { echo "a bad case passed"; exit 1; }
	@for expected in "FAIL  SLVT share of rdr_lane" "unparsed statement" "FAIL  IR drop of VDD, rdr_lane and calcite_rdr added" \
	    "unparsed ir item" "missing or empty input"; do \
	  grep -q "$$expected" $(CHECKS_DIR)/hierarchy_bad.rpt || { echo "no failure '$$expected'"; exit 1; }; \
	done; echo "the bad cases fail the hierarchy checks as expected"

# TIMING CLASSES
# Every endpoint at SS on the sign-off's parasitics, sorted into the classes
# of paths of the 1.2 GHz grade's plan: the 1.06 GHz grade's routed lane and
# top timed by the 1.2 GHz grade's constraint sets (before), and the 1.2 GHz
# grade itself (after). The top is timed against each grade's lane view.
CLASS_DIR = build/checks_1200/classes
CLASS_RUNS = lane_1060 lane_1200 top_1060 top_1200
class_lane_1060 = rdr_lane build/rdr_lane/6_final.v build/signoff/rdr_lane/parasitics/SS.spef constraints/rdr_lane_1200.func.sdc $(MACRO_LIBS)
class_lane_1200 = rdr_lane build/rdr_lane_1200/6_final.v build/signoff/rdr_lane_1200/parasitics/SS.spef constraints/rdr_lane_1200.func.sdc $(MACRO_LIBS)
class_top_1060 = calcite_rdr build/calcite_rdr/6_final.v build/signoff/calcite_rdr/parasitics/SS.spef constraints/calcite_rdr_1200.func.sdc build/rdr_lane/views/rdr_lane_ss.lib
class_top_1200 = calcite_rdr build/calcite_rdr_1200_eco/6_final.v build/signoff/calcite_rdr_1200_eco/parasitics/SS.spef constraints/calcite_rdr_1200.func.sdc build/rdr_lane_1200/views/rdr_lane_ss.lib

.PHONY: timing-classes
timing-classes:
	@mkdir -p $(CLASS_DIR)
	@for run in $(CLASS_RUNS); do \
	  case $$run in \
	    lane_1060) set -- $(class_lane_1060) ;; lane_1200) set -- $(class_lane_1200) ;; \
	    top_1060) set -- $(class_top_1060) ;; top_1200) set -- $(class_top_1200) ;; \
	  esac; \
	  design=$$1 netlist=$$2 spef=$$3 sdc=$$4; shift 4; \
	  THREADS=$(THREADS) CLASS_DESIGN=$$design CLASS_NETLIST=$$netlist CLASS_SPEF=$$spef CLASS_SDC=$$sdc \
	    CLASS_LIB_FILES="$(LIBS_SLOW) $$*" CLASS_OUT=$(CLASS_DIR)/$$run.tsv \
	    $(PNR) checks/timing_classes.tcl > $(CLASS_DIR)/$$run.log 2>&1 \
	    || { tail -5 $(CLASS_DIR)/$$run.log; echo "timing classes: $$run did not finish"; exit 1; }; \
	done
	python3 checks/timing_classes.py --level lane --run 1.06=$(CLASS_DIR)/lane_1060.tsv --run 1.2=$(CLASS_DIR)/lane_1200.tsv \
	  --out $(CLASS_DIR)/lane_classes.rst
	python3 checks/timing_classes.py --level top --run 1.06=$(CLASS_DIR)/top_1060.tsv --run 1.2=$(CLASS_DIR)/top_1200.tsv \
	  --out $(CLASS_DIR)/top_classes.rst
