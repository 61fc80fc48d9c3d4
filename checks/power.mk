# LANE POWER BY GROUP
# The lane's sign-off power split into SRAMs, clock network, hold buffers and
# the rest of the logic, and a table of the clock gates' duty at the
# workload. The instance power and the SRAM estimates must add up to the
# run's sign-off figure. A table of the same groups is written as TSV beside
# the RST one.
POWER_RUN ?= build/signoff/rdr_lane$(GRADE_SUFFIX)
POWER_NETLIST ?= $(LANE_BUILD)/6_final.v
POWER_LIMITS ?= signoff/rdr_lane$(GRADE_SUFFIX).limits.toml
POWER_DIR ?= $(CHECKS_DIR)/power
POWER_TABLE ?= $(POWER_DIR)/power_table.rst
POWER_GATE_TABLE ?= $(dir $(POWER_TABLE))clock_gates.rst
# Flops of every flavour, for their clock pins' internal power
POWER_LIBERTY ?= $(foreach vt,LVT RVT SLVT,$(LIB_DIR)/asap7sc7p5t_SEQ_$(vt)_TT_nldm_220123.lib)

power_table = python3 checks/power_table.py --run $(1) --netlist $(2) --limits $(POWER_LIMITS) \
  $(foreach lib,$(POWER_LIBERTY),--liberty $(lib)) --table $(3) --gates $(4)

# The release 1.2 lane's table to compare with, and the targets of the power
# recovery: at most 400 hold buffers, and the logic power 10% below release
# 1.2's. Each may be set empty to leave it out. The 1.2 GHz grade is compared
# with the 1.06 GHz grade's table of the same build, and has no power target.
POWER_BEFORE ?= $(if $(GRADE),build/checks/power/power_table.tsv,runs/lane_power_1.2.tsv)
POWER_MAX_HOLD_BUFFERS ?= 400
POWER_MIN_LOGIC_REDUCTION ?= $(if $(GRADE),,10)
power_targets = $(if $(POWER_BEFORE),--before $(POWER_BEFORE)) \
  $(if $(POWER_MAX_HOLD_BUFFERS),--max-hold-buffers $(POWER_MAX_HOLD_BUFFERS)) \
  $(if $(POWER_MIN_LOGIC_REDUCTION),--min-logic-reduction $(POWER_MIN_LOGIC_REDUCTION))

.PHONY: power-table power-table-bad

power-table:
	@mkdir -p $(dir $(POWER_TABLE)) $(dir $(POWER_GATE_TABLE))
	@$(call power_table,$(POWER_RUN),$(POWER_NETLIST),$(POWER_TABLE),$(POWER_GATE_TABLE)) $(power_targets)

# BAD INPUTS
# Each case is a copy of the run with one damage, and must fail with its own
# message: a row without its last field, a flop's clock pin without
# activity, one flop 0.1 mW higher in a row that still adds up, a cell of no
# known class in both the run and the netlist, no report.json, and a before
# table whose logic power is cut to a tenth, so that the run misses its
# reduction.
POWER_BAD_DIR = $(POWER_DIR)/bad
power_bad_cases = short_row no_clock_activity changed_power unknown_cell no_report logic_reduction
power_bad_before = $(or $(POWER_BEFORE),runs/lane_power_1.2.tsv)

# Links to the good inputs, so that a case replaces only what it damages
define power_bad_copy
	rm -rf $(POWER_BAD_DIR)/$(1); mkdir -p $(POWER_BAD_DIR)/$(1)/power $(POWER_BAD_DIR)/$(1)/activity; \
	ln -s $(abspath $(POWER_RUN))/power/instances.tsv $(POWER_BAD_DIR)/$(1)/power/instances.tsv; \
	ln -s $(abspath $(POWER_RUN))/activity/activity.tcl $(POWER_BAD_DIR)/$(1)/activity/activity.tcl; \
	ln -s $(abspath $(POWER_RUN))/report.json $(POWER_BAD_DIR)/$(1)/report.json; \
	ln -s $(abspath $(POWER_NETLIST)) $(POWER_BAD_DIR)/$(1)/netlist.v
endef

power-table-bad:
	@mkdir -p $(POWER_BAD_DIR)
	@set -e; tsv=$(POWER_RUN)/power/instances.tsv; \
	$(foreach case,$(power_bad_cases),$(call power_bad_copy,$(case));) \
	rm $(POWER_BAD_DIR)/short_row/power/instances.tsv; \
	awk -F'\t' -v OFS='\t' 'NR > 1 && !done && $$2 ~ /^SDF/ { NF = 5; done = 1 } 1' $$tsv \
	  > $(POWER_BAD_DIR)/short_row/power/instances.tsv; \
	rm $(POWER_BAD_DIR)/no_clock_activity/activity/activity.tcl; \
	awk '!done && /\$$_DFF_[A-Z0-9_]*\.CLK\)" / { done = 1; next } 1' $(POWER_RUN)/activity/activity.tcl \
	  > $(POWER_BAD_DIR)/no_clock_activity/activity/activity.tcl; \
	rm $(POWER_BAD_DIR)/changed_power/power/instances.tsv; \
	awk -F'\t' -v OFS='\t' 'NR > 1 && !done && $$2 ~ /^SDF/ { $$3 = sprintf("%.17g", $$3 + 1e-4); \
	  $$6 = sprintf("%.17g", $$6 + 1e-4); done = 1 } 1' $$tsv > $(POWER_BAD_DIR)/changed_power/power/instances.tsv; \
	target=$$(awk -F'\t' '$$2 ~ /^AO[0-9]/ && $$1 ~ /^_[0-9]+_$$/ { print $$1 " " $$2; exit }' $$tsv); \
	name=$${target% *}; cell=$${target#* }; \
	rm $(POWER_BAD_DIR)/unknown_cell/power/instances.tsv $(POWER_BAD_DIR)/unknown_cell/netlist.v; \
	sed "s/^$$name\t$$cell\t/$$name\tQ$$cell\t/" $$tsv > $(POWER_BAD_DIR)/unknown_cell/power/instances.tsv; \
	sed "s/^ $$cell $$name (/ Q$$cell $$name (/" $(POWER_NETLIST) > $(POWER_BAD_DIR)/unknown_cell/netlist.v; \
	rm $(POWER_BAD_DIR)/no_report/report.json; \
	awk -F'\t' -v OFS='\t' '$$1 == "logic (all but the SRAMs)" { $$6 = sprintf("%.6f", $$6 / 10); done = 1 } 1; \
	  END { exit !done }' $(power_bad_before) > $(POWER_BAD_DIR)/logic_reduction/before.tsv \
	  || { echo "power-table-bad: no logic row in $(power_bad_before)"; exit 1; }; \
	! cmp -s $(power_bad_before) $(POWER_BAD_DIR)/logic_reduction/before.tsv \
	  || { echo "power-table-bad: logic_reduction/before.tsv was not damaged"; exit 1; }; \
	for damaged in short_row/power/instances.tsv no_clock_activity/activity/activity.tcl \
	    changed_power/power/instances.tsv unknown_cell/power/instances.tsv unknown_cell/netlist.v; do \
	  original=$$(readlink -f $(POWER_BAD_DIR)/no_report/$${damaged#*/}); \
	  ! cmp -s $$original $(POWER_BAD_DIR)/$$damaged || { echo "power-table-bad: $$damaged was not damaged"; exit 1; }; \
	done
	@status=0; \
	for case in $(power_bad_cases); do \
	  targets=""; \
	  test $$case != logic_reduction || targets="--before $(POWER_BAD_DIR)/$$case/before.tsv \
	    --min-logic-reduction $(or $(POWER_MIN_LOGIC_REDUCTION),0)"; \
	  $(call power_table,$(POWER_BAD_DIR)/$$case,$(POWER_BAD_DIR)/$$case/netlist.v,$(POWER_BAD_DIR)/$$case/table.rst,$(POWER_BAD_DIR)/$$case/gates.rst) \
	    $$targets > $(POWER_BAD_DIR)/$$case.log 2>&1 && { echo "the case $$case passed"; status=1; }; \
	  echo "$$case: $$(grep -m 1 '^FAIL' $(POWER_BAD_DIR)/$$case.log || head -1 $(POWER_BAD_DIR)/$$case.log)"; \
	done; \
	for expected in "short_row:power table: .*unparsed row" "no_clock_activity:power table: .*no activity for pin" \
	    "changed_power:power table: .*report.json gives power_mw" "unknown_cell:power table: .*can't be classified" \
	    "no_report:power table: .*missing or empty input" "logic_reduction:logic power reduction: .* at least"; do \
	  grep -q "^FAIL  $${expected#*:}" $(POWER_BAD_DIR)/$${expected%%:*}.log \
	    || { echo "the case $${expected%%:*} did not fail with '$${expected#*:}'"; status=1; }; \
	done; \
	test $$status -eq 0 && echo "the bad inputs fail the power table as expected"; exit $$status

# HOLD BUFFERS BY ENDPOINT
# The routed lane's hold buffers by the pin that their chain ends at, for
# the run records
POWER_DEF ?= $(LANE_BUILD)/6_final.def
.PHONY: hold-buffers
hold-buffers:
	@mkdir -p $(POWER_DIR)
	@python3 checks/hold_buffers.py $(POWER_DEF) > $(POWER_DIR)/hold_buffers.txt || { cat $(POWER_DIR)/hold_buffers.txt; exit 1; }
	@cat $(POWER_DIR)/hold_buffers.txt
