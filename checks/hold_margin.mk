# HOLD MARGIN
# The lane repairs hold to HOLD_MARGIN over its uncertainty, for the
# difference between its own timing and flat timing of the top. Here each
# lane endpoint's hold slack at the fast corner is read in two sessions a
# mode, the lane alone with its own constraints and the top with four copies
# of the lane, and the two are compared per copy. Only the fast corner is
# loaded, because with several corners the clock latencies of the
# constraints mix corners.
HOLD_MARGIN_DIR ?= $(CHECKS_DIR)/hold_margin
HOLD_MARGIN_MODES ?= func shift
HOLD_MARGIN_LANE_NETLIST ?= $(FLAT_LANE_NETLIST)
HOLD_MARGIN_LANE_SPEF ?= $(FLAT_LANE_SPEF)
HOLD_MARGIN_TOP_NETLIST ?= $(FLAT_TOP_NETLIST)
HOLD_MARGIN_TOP_SPEF ?= $(FLAT_TOP_SPEF)
HOLD_MARGIN_LANE_SDC_func ?= $(SDC_FUNC)
HOLD_MARGIN_LANE_SDC_shift ?= $(SDC_SHIFT)
HOLD_MARGIN_TOP_SDC_func ?= $(FLAT_SDC)
HOLD_MARGIN_TOP_SDC_shift ?= constraints/calcite_rdr.shift.sdc
# Endpoints under this lane slack decide the margin
HOLD_MARGIN_CRITICAL ?= 20 # ps
HOLD_MARGIN_LIMIT ?= $(HOLD_MARGIN)

HOLD_MARGIN_TABLES = $(foreach mode,$(HOLD_MARGIN_MODES),$(HOLD_MARGIN_DIR)/lane_$(mode).tsv $(HOLD_MARGIN_DIR)/flat_$(mode).tsv)
HOLD_MARGIN_INPUTS = $(HOLD_MARGIN_LANE_NETLIST) $(HOLD_MARGIN_LANE_SPEF) $(HOLD_MARGIN_TOP_NETLIST) $(HOLD_MARGIN_TOP_SPEF) \
  $(foreach mode,$(HOLD_MARGIN_MODES),$(HOLD_MARGIN_LANE_SDC_$(mode)) $(HOLD_MARGIN_TOP_SDC_$(mode))) \
  checks/hold_margin.tcl checks/session.tcl flow/common.tcl

.PHONY: hold-margin hold-margin-bad

# CONTEXT SESSIONS
# $(call hold_margin_session,CONTEXT,MODE,TABLE) with CONTEXT lane or flat
define hold_margin_session
	@test -n "$(strip $(LIBS_FAST))" -a -n "$(strip $(MACRO_LIBS))" \
	  || { echo "hold margin: no Liberty files; the lane's settings give them (DESIGN=rdr_lane)"; exit 1; }
	@mkdir -p $(dir $(3))
	@rm -f $(3)
	@THREADS=$(THREADS) HOLD_MARGIN_CONTEXT=$(1) HOLD_MARGIN_MODE=$(2) HOLD_MARGIN_TABLE=$(3) \
	  HOLD_MARGIN_SDC=$(if $(filter lane,$(1)),$(HOLD_MARGIN_LANE_SDC_$(2)),$(HOLD_MARGIN_TOP_SDC_$(2))) \
	  HOLD_MARGIN_LANE_NETLIST=$(HOLD_MARGIN_LANE_NETLIST) HOLD_MARGIN_LANE_SPEF=$(HOLD_MARGIN_LANE_SPEF) \
	  HOLD_MARGIN_TOP_NETLIST=$(HOLD_MARGIN_TOP_NETLIST) HOLD_MARGIN_TOP_SPEF=$(HOLD_MARGIN_TOP_SPEF) \
	  HOLD_MARGIN_LEF_FILES="$(TECH_LEF) $(CELL_LEFS) $(MACRO_LEFS)" HOLD_MARGIN_LIB_FILES="$(LIBS_FAST) $(MACRO_LIBS)" \
	  $(PNR) checks/hold_margin.tcl > $(basename $(3)).log 2>&1; \
	test -s $(3) || { echo "hold margin: the $(1) session in $(2) mode wrote no table:"; tail -n 5 $(basename $(3)).log; exit 1; }
	@tail -n 1 $(basename $(3)).log
endef

$(HOLD_MARGIN_DIR)/inputs.stamp: $(HOLD_MARGIN_INPUTS) FORCE
	@mkdir -p $(HOLD_MARGIN_DIR)
	$(call stamp,$(HOLD_MARGIN_INPUTS),HOLD_MARGIN_MODES LIBS_FAST MACRO_LIBS TECH_LEF CELL_LEFS MACRO_LEFS)

$(HOLD_MARGIN_DIR)/lane_%.tsv: $(HOLD_MARGIN_DIR)/inputs.stamp
	$(call hold_margin_session,lane,$*,$@)

$(HOLD_MARGIN_DIR)/flat_%.tsv: $(HOLD_MARGIN_DIR)/inputs.stamp
	$(call hold_margin_session,flat,$*,$@)

# COMPARISON
# $(call hold_margin_compare,LANE TABLE,FLAT TABLE,MODE,REPORT)
hold_margin_compare = python3 checks/hold_margin.py --mode $(3) $(1) $(2) \
  --critical $(HOLD_MARGIN_CRITICAL) --limit $(HOLD_MARGIN_LIMIT) --report $(4)

hold-margin: $(HOLD_MARGIN_TABLES)
	@python3 checks/hold_margin.py \
	  $(foreach mode,$(HOLD_MARGIN_MODES),--mode $(mode) $(HOLD_MARGIN_DIR)/lane_$(mode).tsv $(HOLD_MARGIN_DIR)/flat_$(mode).tsv) \
	  --critical $(HOLD_MARGIN_CRITICAL) --limit $(HOLD_MARGIN_LIMIT) \
	  --report $(HOLD_MARGIN_DIR)/hold_margin.rpt --differences $(HOLD_MARGIN_DIR)/differences.tsv

# BAD INPUTS
# Made from the tables of the first mode. Each must fail: a lane table with
# every fiftieth endpoint gone, a flat table with a slack that is no number,
# a flat table in which one hold-critical endpoint reads 50 ps worse than
# the lane's margin allows, and a lane session with empty parasitics.
HOLD_MARGIN_BAD_DIR ?= $(HOLD_MARGIN_DIR)_bad
hold_margin_first = $(firstword $(HOLD_MARGIN_MODES))

hold-margin-bad: $(HOLD_MARGIN_DIR)/lane_$(hold_margin_first).tsv $(HOLD_MARGIN_DIR)/flat_$(hold_margin_first).tsv
	@mkdir -p $(HOLD_MARGIN_BAD_DIR)
	@awk 'NR == 1 || NR % 50 != 0' $(word 1,$^) > $(HOLD_MARGIN_BAD_DIR)/lane_missing.tsv
	@awk -F '\t' -v OFS='\t' 'NR > 1 && !done && $$5 ~ /^-?[0-9]/ { sub(/\./, ",", $$5); done = 1 } 1' $(word 2,$^) \
	  > $(HOLD_MARGIN_BAD_DIR)/flat_garbled.tsv
	@awk -F '\t' -v OFS='\t' -v limit=$(HOLD_MARGIN_LIMIT) -v critical=$(HOLD_MARGIN_CRITICAL) \
	  'NR == FNR { if (FNR > 1 && $$3 == "flop" && $$5 ~ /^-?[0-9]/ && $$5 < critical && !target) target = $$2; next } \
	   FNR > 1 && $$2 == target && !done { $$5 = sprintf("%.2f", $$5 - limit - 50); done = 1 } 1' \
	  $(word 1,$^) $(word 2,$^) > $(HOLD_MARGIN_BAD_DIR)/flat_over_margin.tsv
	@for table in flat_garbled flat_over_margin; do \
	  ! cmp -s $(word 2,$^) $(HOLD_MARGIN_BAD_DIR)/$$table.tsv || { echo "hold-margin-bad: $$table.tsv is not damaged"; exit 1; }; \
	done
	@( \
	  $(call hold_margin_compare,$(HOLD_MARGIN_BAD_DIR)/lane_missing.tsv,$(word 2,$^),$(hold_margin_first),$(HOLD_MARGIN_BAD_DIR)/missing.rpt) \
	    && echo "UNEXPECTED PASS missing"; \
	  $(call hold_margin_compare,$(word 1,$^),$(HOLD_MARGIN_BAD_DIR)/flat_garbled.tsv,$(hold_margin_first),$(HOLD_MARGIN_BAD_DIR)/garbled.rpt) \
	    && echo "UNEXPECTED PASS garbled"; \
	  $(call hold_margin_compare,$(word 1,$^),$(HOLD_MARGIN_BAD_DIR)/flat_over_margin.tsv,$(hold_margin_first),$(HOLD_MARGIN_BAD_DIR)/over_margin.rpt) \
	    && echo "UNEXPECTED PASS over margin"; \
	  true ) > $(HOLD_MARGIN_BAD_DIR)/bad.rpt 2>&1
	@: > $(HOLD_MARGIN_BAD_DIR)/empty.spef
	@$(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) $(HOLD_MARGIN_BAD_DIR)/empty_spef/lane_$(hold_margin_first).tsv \
	  HOLD_MARGIN_DIR=$(HOLD_MARGIN_BAD_DIR)/empty_spef HOLD_MARGIN_LANE_SPEF=$(HOLD_MARGIN_BAD_DIR)/empty.spef \
	  > $(HOLD_MARGIN_BAD_DIR)/empty_spef.log 2>&1 && echo "UNEXPECTED PASS empty spef" >> $(HOLD_MARGIN_BAD_DIR)/bad.rpt; true
	@grep -E "^(FAIL|UNEXPECTED)" $(HOLD_MARGIN_BAD_DIR)/bad.rpt || true
	@! grep -q "UNEXPECTED PASS" $(HOLD_MARGIN_BAD_DIR)/bad.rpt || { echo "a bad input passed the hold margin check"; exit 1; }
	@for expected in "missing from the lane table" "unparsed slack" "FAIL  hold margin of"; do \
	  grep -q "$$expected" $(HOLD_MARGIN_BAD_DIR)/bad.rpt || { echo "no failure '$$expected'"; exit 1; }; \
	done
	@grep -q "missing or empty input" $(HOLD_MARGIN_BAD_DIR)/empty_spef/lane_$(hold_margin_first).log \
	  || { echo "an empty lane SPEF did not stop the session"; exit 1; }
	@echo "the bad inputs fail the hold margin check as expected"
