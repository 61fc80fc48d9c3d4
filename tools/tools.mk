# SYNTHESIS
SYNTHESIZE = gatesyn tools/synth.tcl

# PLACE AND ROUTE
# Stage scripts are OpenROAD Tcl. Threads are pinned in the scripts too.
PNR = laypnr -exit -no_init -no_splash -threads $(THREADS)

# EQUIVALENCE
EQUIV_REFERENCE = gatesyn ref --threads $(THREADS)
EQUIV = eqcheck --config

# SIMULATION
SIMULATE = poppy sim

# Four-state simulation of a testbench: $(call simulate,TOP,SOURCES AND PLUSARGS)
simulate = $(SIMULATE) --top $(1) -nospecify --seed 1 --threads $(THREADS) --build-threads $(THREADS) $(2)

# EQUIVALENCE JOB
# The checker refuses paths through links and inputs in its own folder, so it
# runs in the real build folder with its inputs one level down. The scan
# outputs are taken off both sides, and scan_en is held low. The RTL leaves
# some values open (x), which the netlist may fill as it likes.
EQUIV_DIR = $(BUILD_DIR)/equiv
EQUIV_NETLIST = $(BUILD_DIR)/3_place.v
# Synthesis's record of the netlist's register names, from the synthesis run
# that the netlist descends from
EQUIV_STAGES ?= $(BUILD_DIR)/1_synth_stages
empty :=
space := $(empty) $(empty)
comma := ,
EQUIV_LIBS = $(subst $(space),$(comma)$(space),$(strip $(foreach lib,$(LIBS_SLOW) $(MACRO_LIBS),'$(abspath $(lib))')))

# Each clock gate clone that the flow makes before the tree is folded back
# into its gate in a routed netlist (merge_clones.py, which stops on a clone
# whose inputs differ from its gate's), since the checker pairs no register
# under a clone.
EQUIV_FOLD_CLONES ?= 0
EQUIV_LOG ?= $(LOG_DIR)/equiv.log

equiv: $(BUILD_DIR)/3_place.odb
	@$(MAKE) --no-print-directory equiv-run

# The routed lane
equiv-final: $(BUILD_DIR)/6_final.odb
	@mkdir -p $(LOG_DIR)
	@$(MAKE) --no-print-directory equiv-run EQUIV_NETLIST=$(BUILD_DIR)/6_final.v EQUIV_DIR=$(BUILD_DIR)/equiv_final \
	  EQUIV_FOLD_CLONES=1 EQUIV_LOG=$(LOG_DIR)/equiv_final.log

# The job alone, on the netlist and RTL given
equiv-run:
	rm -rf $(EQUIV_DIR) && mkdir -p $(EQUIV_DIR)/in
	cp -r $(EQUIV_STAGES) $(EQUIV_DIR)/in/stages
	$(EQUIV_REFERENCE) --top $(DESIGN_TOP) $(foreach lib,$(LIBS_SLOW) $(MACRO_LIBS),--lib $(lib)) --remove-port scan_out \
	  --findings $(EQUIV_DIR)/reference.findings -o $(EQUIV_DIR)/in/reference.v $(RTL_FILES) > $(LOG_DIR)/equiv_reference.log 2>&1
	python3 tools/drop_ports.py scan_out < $(EQUIV_NETLIST) > $(EQUIV_DIR)/in/netlist_ports.v
ifeq ($(EQUIV_FOLD_CLONES),1)
	python3 tools/merge_clones.py < $(EQUIV_DIR)/in/netlist_ports.v > $(EQUIV_DIR)/in/netlist.v
else
	cp $(EQUIV_DIR)/in/netlist_ports.v $(EQUIV_DIR)/in/netlist.v
endif
	sed -e 's|@TOP@|$(DESIGN_TOP)|' -e "s|@LIBS@|$(EQUIV_LIBS)|" -e 's|@THREADS@|$(THREADS)|' \
	  tools/equiv.yaml.in > $(EQUIV_DIR)/job.yaml
	cd $$(cd $(EQUIV_DIR) && pwd -P) && $(EQUIV) job.yaml > $(abspath $(EQUIV_LOG)) 2>&1 \
	  || (tail -20 $(abspath $(EQUIV_LOG)); exit 1)
	@grep -h Verdict $(EQUIV_LOG)

# A clone whose enable comes from another net than its gate's must stop the
# fold: the enable of each gate's first clone is moved to rst_n in a copy of
# the routed lane.
EQUIV_FOLD_BAD = build/checks/equiv_fold_bad
equiv-fold-bad: $(BUILD_DIR)/6_final.odb
	@mkdir -p $(EQUIV_FOLD_BAD)
	@sed -e '/_clone1 .*\.ENA(/s/\.ENA([^)]*)/.ENA(rst_n)/' $(BUILD_DIR)/6_final.v > $(EQUIV_FOLD_BAD)/netlist.v
	@! cmp -s $(BUILD_DIR)/6_final.v $(EQUIV_FOLD_BAD)/netlist.v || { echo "equiv-fold-bad: no clone enable to move"; exit 1; }
	@if python3 tools/merge_clones.py < $(EQUIV_FOLD_BAD)/netlist.v > $(EQUIV_FOLD_BAD)/folded.v 2> $(EQUIV_FOLD_BAD)/fold.log; then \
	  echo "equiv-fold-bad: a clone with another enable was folded"; exit 1; \
	fi; grep -q "ENA comes from" $(EQUIV_FOLD_BAD)/fold.log || { cat $(EQUIV_FOLD_BAD)/fold.log; exit 1; }; \
	echo "equiv-fold-bad: $$(cat $(EQUIV_FOLD_BAD)/fold.log)"
