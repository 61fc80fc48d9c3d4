# SCAN SHIFT CHECK
# The chain trace gives each chain's length and polarity, and the testbench
# checks a shifted pattern against them at every scan output. The top runs with
# the lane's netlist inside. The tools' make include must define simulate, a
# call with the top module and the sources. The netlists are those handed
# over: the routed lane's and the top's after its ECO, with every hold buffer
# and change after placement. CI, which places the top only, checks its placed
# netlist.
SCAN_SHIFT_DIR ?= $(CHECKS_DIR)/scan_shift
SCAN_SHIFT_LANE ?= $(LANE_BUILD)/6_final.v
SCAN_SHIFT_TOP ?= $(FINAL_TOP)/6_final.v
SCAN_SHIFT_PLATFORM ?= $(or $(PLATFORM_DIR),$(or $(FLOW_HOME),/opt/orfs/flow)/platforms/asap7)
SCAN_SHIFT_MODELS = $(wildcard rtl/macros/*.sv) checks/scan_shift/scan_shift_driver.sv

# level, bench, tracer options
define scan_shift_level
	@mkdir -p $(SCAN_SHIFT_DIR)/$(1)
	@rm -f $(SCAN_SHIFT_DIR)/$(1)/shift.log
	python3 checks/scan_shift/chains.py --kit $(SCAN_SHIFT_PLATFORM)/verilog/stdcell --output $(SCAN_SHIFT_DIR)/$(1) $(3)
	$(call simulate,$(2),-f $(SCAN_SHIFT_DIR)/$(1)/sources.f $(SCAN_SHIFT_MODELS) checks/scan_shift/$(2).sv \
	  $$(cat $(SCAN_SHIFT_DIR)/$(1)/chains.args)) > $(SCAN_SHIFT_DIR)/$(1)/shift.log 2>&1 \
	  || { tail -15 $(SCAN_SHIFT_DIR)/$(1)/shift.log; exit 1; }
	@grep '^SCAN SHIFT PASS' $(SCAN_SHIFT_DIR)/$(1)/shift.log \
	  || { tail -15 $(SCAN_SHIFT_DIR)/$(1)/shift.log; echo "scan shift: no pass line for $(1)"; exit 1; }
endef

.PHONY: scan-shift scan-shift-bad

scan-shift:
	@$(if $(value simulate),true,echo "scan shift: the tools' make include defines no simulate command"; exit 1)
	@for netlist in $(SCAN_SHIFT_LANE) $(SCAN_SHIFT_TOP); do \
	  test -f $$netlist || { echo "scan shift: $$netlist is missing; build both levels first"; exit 1; }; done
	$(call scan_shift_level,rdr_lane,scan_shift_lane_tb,--netlist $(SCAN_SHIFT_LANE))
	$(call scan_shift_level,calcite_rdr,scan_shift_top_tb,--netlist $(SCAN_SHIFT_TOP) --block rdr_lane=$(SCAN_SHIFT_LANE))

# BAD INPUTS
# Two copies of the lane netlist: one scan flop with its scan enable tied low,
# which the trace accepts and the shift must fail, and the same flop fed from
# a constant, which breaks its chain for the trace.
SCAN_SHIFT_BAD_DIR = $(SCAN_SHIFT_DIR)_bad

define scan_shift_bad_netlist
	@python3 -c 'import re, sys; text = open(sys.argv[1]).read(); \
	  flops = [match.start() for match in re.finditer(r"\n\s*SDF\w+\s", text)]; \
	  len(flops) > 100 or sys.exit("scan-shift-bad: too few scan flops to cut one"); \
	  start = flops[100]; end = text.index(";", start); \
	  cell = re.sub(r"\.$(1)\([^)]*\)", ".$(1)(1'"'"'b0)", text[start:end]); \
	  open(sys.argv[2], "w").write(text[:start] + cell + text[end:])' $(SCAN_SHIFT_LANE) $(SCAN_SHIFT_BAD_DIR)/$(2)
endef

scan-shift-bad:
	@mkdir -p $(SCAN_SHIFT_BAD_DIR)
	$(call scan_shift_bad_netlist,SE,lane_enable_low.v)
	$(call scan_shift_bad_netlist,SI,lane_input_constant.v)
	@status=0; \
	$(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) scan-shift SCAN_SHIFT_DIR=$(SCAN_SHIFT_BAD_DIR)/enable \
	  SCAN_SHIFT_LANE=$(SCAN_SHIFT_BAD_DIR)/lane_enable_low.v > $(SCAN_SHIFT_BAD_DIR)/enable.log 2>&1 \
	  && { echo "a flop with its scan enable low passed"; status=1; }; \
	grep -q "output bits differ" $(SCAN_SHIFT_BAD_DIR)/enable/rdr_lane/shift.log \
	  || { echo "a flop with its scan enable low did not fail the shift"; status=1; }; \
	$(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) scan-shift SCAN_SHIFT_DIR=$(SCAN_SHIFT_BAD_DIR)/input \
	  SCAN_SHIFT_LANE=$(SCAN_SHIFT_BAD_DIR)/lane_input_constant.v > $(SCAN_SHIFT_BAD_DIR)/input.log 2>&1 \
	  && { echo "a chain broken at a scan input passed"; status=1; }; \
	grep -q "^scan chains: chain . forks or ends" $(SCAN_SHIFT_BAD_DIR)/input.log \
	  || { echo "a chain broken at a scan input did not fail the trace"; status=1; }; \
	test $$status -eq 0 && echo "the bad netlists fail the scan shift check as expected"; exit $$status
