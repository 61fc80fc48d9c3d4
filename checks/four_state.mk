# FOUR-STATE RESET CHECK
# The tools' make include must define simulate, a call with the top module and
# the sources.
FOUR_STATE_DIR ?= build/checks/four_state
FOUR_STATE_BENCH = checks/four_state/four_state_tb.sv
FOUR_STATE_RTL ?= $(shell python3 -c 'import json,sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' \
  designs/calcite_rdr.json) $(wildcard rtl/macros/*.sv)

# The clock gate and the reset bypass cells are the kit's own models.
FOUR_STATE_PLATFORM ?= $(or $(PLATFORM_DIR),$(or $(FLOW_HOME),/opt/orfs/flow)/platforms/asap7)
FOUR_STATE_CELLS ?= $(foreach group,SEQ AO INVBUF,$(lastword $(wildcard $(FOUR_STATE_PLATFORM)/verilog/stdcell/asap7sc7p5t_$(group)_RVT_TT_*.v)))

.PHONY: four-state four-state-bad

four-state:
	@$(if $(value simulate),true,echo "four-state: the tools' make include defines no simulate command"; exit 1)
	@test $(words $(FOUR_STATE_CELLS)) -eq 3 || { echo "four-state: the kit's cell models are missing under $(FOUR_STATE_PLATFORM)"; exit 1; }
	@mkdir -p $(FOUR_STATE_DIR)
	@rm -f $(FOUR_STATE_DIR)/four_state.log
	$(call simulate,four_state_tb,$(FOUR_STATE_RTL) $(FOUR_STATE_CELLS) $(FOUR_STATE_BENCH)) \
	  > $(FOUR_STATE_DIR)/four_state.log 2>&1 || { tail -25 $(FOUR_STATE_DIR)/four_state.log; exit 1; }
	@grep -q '^FOUR STATE PASS' $(FOUR_STATE_DIR)/four_state.log \
	  || { tail -25 $(FOUR_STATE_DIR)/four_state.log; echo "four-state: no pass line"; exit 1; }
	@grep '^FOUR STATE PASS' $(FOUR_STATE_DIR)/four_state.log

# BAD INPUT
# The merge's output valid loses its reset, which must leave out_valid unknown.
FOUR_STATE_BAD_DIR = $(FOUR_STATE_DIR)_bad

four-state-bad:
	@mkdir -p $(FOUR_STATE_BAD_DIR)
	@python3 -c 'import sys; text = open(sys.argv[1]).read(); line = "      main_valid <= 1'"'"'b0;\n"; \
	  index = text.rfind(line); index >= 0 or sys.exit("four-state-bad: no output valid reset found to cut"); \
	  open(sys.argv[2], "w").write(text[:index] + text[index + len(line):])' \
	  rtl/rdr_cand_merge.sv $(FOUR_STATE_BAD_DIR)/rdr_cand_merge.sv
	@status=0; \
	$(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) four-state FOUR_STATE_DIR=$(FOUR_STATE_BAD_DIR)/run \
	  FOUR_STATE_RTL="$(patsubst rtl/rdr_cand_merge.sv,$(FOUR_STATE_BAD_DIR)/rdr_cand_merge.sv,$(FOUR_STATE_RTL))" \
	  > $(FOUR_STATE_BAD_DIR)/run.log 2>&1 && { echo "a merge without its valid reset passed"; status=1; }; \
	grep -q "four-state: out_valid is x" $(FOUR_STATE_BAD_DIR)/run/four_state.log \
	  || { echo "a merge without its valid reset did not leave out_valid unknown"; status=1; }; \
	test $$status -eq 0 && echo "the bad input fails the four-state check as expected"; exit $$status
