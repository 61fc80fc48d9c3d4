# TOP LIBERTY AGAINST FLAT TIMING
# The setup and hold arcs of the top's ingress, egress and AXI4-Lite ports in
# its Liberty views must agree with the same figures of flat timing, at the
# slow and fast corners. The flat session times the routed top with the
# routed lane's netlist under every copy and both levels' parasitics.
LIBERTY_CHECK_DIR = build/checks/liberty
LIBERTY_TOLERANCE = 3 # ps
LIBERTY_LOAD = 4      # fF, the constraint set's port load
LIBERTY_VIEW_DIR ?= $(TOP_VIEW_DIR)

# The functional constraints as the view was written, without port budgets,
# so that the session sets its own port delays.
$(LIBERTY_CHECK_DIR)/$(TOP).arcs.sdc: $(TOP_SDC_FUNC)
	@mkdir -p $(LIBERTY_CHECK_DIR)
	grep -v -e set_driving_cell -e '^set_input_delay' -e '^set_output_delay' $< > $@

liberty_libs_ss = $(LIBS_SLOW) $(MACRO_LIBS)
liberty_libs_ff = $(LIBS_FAST) $(MACRO_LIBS)
LIBERTY_FLAT_INPUTS = $(FINAL_TOP)/6_final.v $(TOP_SPEF) $(LANE_BUILD)/6_final.v $(LANE_BUILD)/6_final.spef \
  $(LIBERTY_CHECK_DIR)/$(TOP).arcs.sdc checks/liberty_check.tcl checks/session.tcl

$(LIBERTY_CHECK_DIR)/flat_ss_arcs.tsv $(LIBERTY_CHECK_DIR)/flat_ff_arcs.tsv: $(LIBERTY_CHECK_DIR)/flat_%_arcs.tsv: $(LIBERTY_FLAT_INPUTS)
	@echo "liberty check: flat figures at $*"
	@THREADS=$(THREADS) ARCS_CORNER=$* ARCS_TABLE=$@ ARCS_SDC=$(LIBERTY_CHECK_DIR)/$(TOP).arcs.sdc \
	  ARCS_LEF_FILES="$(TECH_LEF) $(CELL_LEFS) $(MACRO_LEFS)" ARCS_LIB_FILES="$(liberty_libs_$*)" \
	  ARCS_TOP_NETLIST=$(FINAL_TOP)/6_final.v ARCS_TOP_SPEF=$(TOP_SPEF) \
	  ARCS_LANE_NETLIST=$(LANE_BUILD)/6_final.v ARCS_LANE_SPEF=$(LANE_BUILD)/6_final.spef \
	  $(PNR) checks/liberty_check.tcl > $(LIBERTY_CHECK_DIR)/flat_$*.log 2>&1 \
	  || { rm -f $@; tail -5 $(LIBERTY_CHECK_DIR)/flat_$*.log; exit 1; }

LIBERTY_COMPARE = python3 checks/liberty_check.py --sdc $(TOP_SDC_FUNC) --load $(LIBERTY_LOAD) --tolerance $(LIBERTY_TOLERANCE)

.PHONY: liberty-check liberty-check-bad

liberty-check: $(LIBERTY_CHECK_DIR)/flat_ss_arcs.tsv $(LIBERTY_CHECK_DIR)/flat_ff_arcs.tsv \
    $(LIBERTY_VIEW_DIR)/$(TOP)_ss.lib $(LIBERTY_VIEW_DIR)/$(TOP)_ff.lib
	@$(LIBERTY_COMPARE) --corner ss $(LIBERTY_VIEW_DIR)/$(TOP)_ss.lib $(LIBERTY_CHECK_DIR)/flat_ss_arcs.tsv \
	  --corner ff $(LIBERTY_VIEW_DIR)/$(TOP)_ff.lib $(LIBERTY_CHECK_DIR)/flat_ff_arcs.tsv \
	  > $(LIBERTY_CHECK_DIR)/liberty_check.rpt 2>&1; status=$$?; cat $(LIBERTY_CHECK_DIR)/liberty_check.rpt; exit $$status

# BAD INPUTS
# A slow view with the setup arc of in_valid 25 ps later must fail on that
# port, and a view that is missing must fail too.
LIBERTY_BAD_DIR = build/checks/liberty_bad

liberty-check-bad: $(LIBERTY_CHECK_DIR)/flat_ss_arcs.tsv $(LIBERTY_VIEW_DIR)/$(TOP)_ss.lib
	@mkdir -p $(LIBERTY_BAD_DIR)
	@perl -0pe 's/(pin\("in_valid"\).*?timing_type : setup_rising;.*?values\(")([-0-9.]+)/$$1.($$2+25)/se' \
	  $(LIBERTY_VIEW_DIR)/$(TOP)_ss.lib > $(LIBERTY_BAD_DIR)/$(TOP)_ss_altered.lib
	@! cmp -s $(LIBERTY_VIEW_DIR)/$(TOP)_ss.lib $(LIBERTY_BAD_DIR)/$(TOP)_ss_altered.lib \
	  || { echo "liberty-check-bad: no setup arc of in_valid found to alter"; exit 1; }
	@status=0; \
	$(LIBERTY_COMPARE) --corner ss $(LIBERTY_BAD_DIR)/$(TOP)_ss_altered.lib $(LIBERTY_CHECK_DIR)/flat_ss_arcs.tsv \
	  > $(LIBERTY_BAD_DIR)/altered.rpt 2>&1 && { echo "the altered view passed"; status=1; }; \
	grep -q "^FAIL  ss in_valid setup to clk" $(LIBERTY_BAD_DIR)/altered.rpt \
	  || { echo "the altered view did not fail on in_valid"; status=1; }; \
	$(LIBERTY_COMPARE) --corner ss $(LIBERTY_BAD_DIR)/missing.lib $(LIBERTY_CHECK_DIR)/flat_ss_arcs.tsv \
	  > $(LIBERTY_BAD_DIR)/missing.rpt 2>&1 && { echo "a missing view passed"; status=1; }; \
	cat $(LIBERTY_BAD_DIR)/altered.rpt $(LIBERTY_BAD_DIR)/missing.rpt; \
	test $$status -eq 0 && echo "the bad views fail the liberty check as expected"; exit $$status
