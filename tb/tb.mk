# UNIT TESTBENCHES AND THE TOP BENCH IN THE SIMULATOR
# The unit benches check what the ports of the top cannot show. Each runs a
# few seeds in the simulator and must print its pass line; each has a bad
# input, a copy of its unit under build/ with one fault, which must fail.
UNIT_DIR ?= build/units
UNIT_SEEDS ?= 1 2 3 4
UNIT_CELLS = tb/cells/ICGx1_ASAP7_75t_R.sv

.PHONY: unit-stack unit-stack-bad unit-regs unit-regs-bad bench-sim bench-bank-bad units units-bad

units: unit-stack unit-regs
units-bad: unit-stack-bad unit-regs-bad bench-bank-bad

# $(call unit_seeds,BENCH TOP,SOURCES,FOLDER): each seed, its log and its verdict
define unit_seeds
	@mkdir -p $(3)
	@status=0; for seed in $(UNIT_SEEDS); do \
	  rm -f $(3)/seed_$$seed.log; \
	  $(call simulate,$(1),$(2) +seed=$$seed) > $(3)/seed_$$seed.log 2>&1; \
	  if grep -q '^UNIT PASS' $(3)/seed_$$seed.log; then grep -h '^seed ' $(3)/seed_$$seed.log; \
	  else grep -h -m 1 'UNIT FAIL' $(3)/seed_$$seed.log; echo "$(1): seed $$seed failed, log in $(3)/seed_$$seed.log"; \
	    status=1; fi; \
	done; exit $$status
endef

# $(call unit_bad,TARGET,SETTINGS,FOLDER,EXPECTED): the bench on a faulty copy must fail as expected
define unit_bad
	@mkdir -p $(3)
	@status=0; \
	$(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) $(1) UNIT_SEEDS=1 $(2) \
	  > $(3)/run.log 2>&1 && { echo "$(1): the faulty copy passed"; status=1; }; \
	grep -q "$(4)" $(3)/run.log || { echo "$(1): the faulty copy did not fail with '$(4)'"; tail -5 $(3)/run.log; status=1; }; \
	test $$status -eq 0 && grep -h -m 1 "$(4)" $(3)/run.log && echo "the faulty copy fails $(1) as expected"; \
	exit $$status
endef

# STACK UPDATE
STACK_UNIT_RTL ?= rtl/rdr_stack_update.sv
STACK_UNIT_SOURCES = rtl/rdr_pkg.sv rtl/rdr_clock_gate.sv $(UNIT_CELLS) rtl/macros/fakeram_256x128.sv \
  rtl/rdr_sram_256x128.sv $(STACK_UNIT_RTL) tb/rdr_stack_update_tb.sv
STACK_UNIT_DIR ?= $(UNIT_DIR)/stack

unit-stack:
	$(call unit_seeds,rdr_stack_update_tb,$(STACK_UNIT_SOURCES),$(STACK_UNIT_DIR))

# The write buffer writes the data of the word behind it, so a write-back
# that waited a cycle lands with another word's update.
STACK_BAD_DIR = $(UNIT_DIR)/stack_bad
STACK_BAD_RTL = $(STACK_BAD_DIR)/rdr_stack_update.sv
STACK_BAD_LINE = bank_write_data[bank] = buffer_hit[bank] ? buffer_data : stage5_data;

$(STACK_BAD_RTL): rtl/rdr_stack_update.sv
	@mkdir -p $(STACK_BAD_DIR)
	@python3 -c 'import sys; text = open(sys.argv[1]).read(); line = sys.argv[3]; \
	  line in text or sys.exit("no write buffer data select found to break"); \
	  open(sys.argv[2], "w").write(text.replace(line, "bank_write_data[bank] = stage5_data;"))' \
	  $< $@ "$(STACK_BAD_LINE)"

unit-stack-bad: $(STACK_BAD_RTL)
	$(call unit_bad,unit-stack,STACK_UNIT_RTL=$(STACK_BAD_RTL) STACK_UNIT_DIR=$(STACK_BAD_DIR)/run,$(STACK_BAD_DIR),UNIT FAIL: write-back of word)

# CORE REGISTERS
REGS_UNIT_RTL ?= rtl/rdr_regs.sv
REGS_UNIT_SOURCES = rtl/rdr_clock_gate.sv $(UNIT_CELLS) rtl/rdr_sync_bit.sv $(REGS_UNIT_RTL) tb/rdr_regs_tb.sv
REGS_UNIT_DIR ?= $(UNIT_DIR)/regs

unit-regs:
	$(call unit_seeds,rdr_regs_tb,$(REGS_UNIT_SOURCES),$(REGS_UNIT_DIR))

# Two faulty copies, neither of which the top bench can show: the lookup's
# result-valid flag inverted, and the DISCARDS counter's upper segments
# stepping without segment 0 being full, which shows after 65,280 discards.
REGS_BAD_DIR = $(UNIT_DIR)/regs_bad

define regs_fault
	@mkdir -p $(REGS_BAD_DIR)/$(1)
	@python3 -c 'import sys; text = open(sys.argv[1]).read(); \
	  sys.argv[3] in text or sys.exit("no line to break for $(1)"); \
	  open(sys.argv[2], "w").write(text.replace(sys.argv[3], sys.argv[4]))' \
	  rtl/rdr_regs.sv $(REGS_BAD_DIR)/$(1)/rdr_regs.sv "$(2)" "$(3)"
	$(call unit_bad,unit-regs,REGS_UNIT_RTL=$(REGS_BAD_DIR)/$(1)/rdr_regs.sv REGS_UNIT_DIR=$(REGS_BAD_DIR)/$(1)/run,$(REGS_BAD_DIR)/$(1),$(4))
endef

unit-regs-bad:
	$(call regs_fault,result_valid,result_valid <= table_valid_q;,result_valid <= ~table_valid_q;,UNIT FAIL: result without a lookup)
	$(call regs_fault,discards,& segment_full[counter][below];,& (segment_full[counter][below] | (counter == 1 && below == 0 && segment > 1));,UNIT FAIL: DISCARDS reads)

# TOP BENCH IN THE SIMULATOR
# The same files and runs as the sign-off bench, from the design's description,
# and the stack bank check bound into the stack macros. The sign-off's design
# check refuses a bench that reaches inside the design, so the check is bound
# only here.
BENCH_DIR ?= build/bench
BENCH_RTL ?= $(shell python3 -c 'import json,sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' designs/calcite_rdr.json)
BENCH_FILES = $(shell python3 -c 'import json,sys; print(" ".join(json.load(open(sys.argv[1]))["bench"]["files"]))' designs/calcite_rdr.json) \
  tb/rdr_stack_bank_check.sv
BENCH_RUNS ?= $(shell python3 -c 'import json,sys; print(" ".join(a.split("=")[1] for a in json.load(open(sys.argv[1]))["bench"]["plusargs"]))' designs/calcite_rdr.json)

bench-sim:
	@mkdir -p $(BENCH_DIR)
	@status=0; for run in $(BENCH_RUNS); do \
	  $(call simulate,calcite_rdr_tb,rtl/macros/*.sv tb/cells/*.sv $(BENCH_RTL) $(BENCH_FILES) +test=$$run) > $(BENCH_DIR)/$$run.log 2>&1; \
	  if grep -q "^BENCH PASS" $(BENCH_DIR)/$$run.log && ! grep -q 'BENCH FAIL' $(BENCH_DIR)/$$run.log; then \
	    echo "PASS  $$run"; else echo "FAIL  $$run, log in $(BENCH_DIR)/$$run.log"; grep -m 1 'BENCH FAIL' $(BENCH_DIR)/$$run.log; status=1; fi; \
	done; exit $$status

# The top bench on the faulty stack update copy: the bank check bound into
# the stack macros must stop the bubbles run.
BENCH_BAD_DIR = $(UNIT_DIR)/bench_bank_bad

bench-bank-bad: $(STACK_BAD_RTL)
	@mkdir -p $(BENCH_BAD_DIR)
	@status=0; \
	$(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) bench-sim BENCH_RUNS=bubbles BENCH_DIR=$(BENCH_BAD_DIR) \
	  BENCH_RTL="$(patsubst rtl/rdr_stack_update.sv,$(STACK_BAD_RTL),$(BENCH_RTL))" > $(BENCH_BAD_DIR)/run.log 2>&1 \
	  && { echo "bench-bank-bad: the faulty copy passed the bubbles run"; status=1; }; \
	grep -q "BENCH FAIL: stack bank" $(BENCH_BAD_DIR)/bubbles.log \
	  || { echo "bench-bank-bad: the bank check did not stop the run"; tail -5 $(BENCH_BAD_DIR)/run.log; status=1; }; \
	test $$status -eq 0 && grep -h -m 1 "BENCH FAIL" $(BENCH_BAD_DIR)/bubbles.log; \
	test $$status -eq 0 && echo "the faulty copy fails the bank check as expected"; exit $$status
