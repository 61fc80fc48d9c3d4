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

equiv: $(BUILD_DIR)/3_place.odb
	@$(MAKE) --no-print-directory equiv-run

# The job alone, on the netlist and RTL given
equiv-run:
	rm -rf $(EQUIV_DIR) && mkdir -p $(EQUIV_DIR)/in
	cp -r $(EQUIV_STAGES) $(EQUIV_DIR)/in/stages
	$(EQUIV_REFERENCE) --top $(DESIGN_TOP) $(foreach lib,$(LIBS_SLOW) $(MACRO_LIBS),--lib $(lib)) --remove-port scan_out \
	  --findings $(EQUIV_DIR)/reference.findings -o $(EQUIV_DIR)/in/reference.v $(RTL_FILES) > $(LOG_DIR)/equiv_reference.log 2>&1
	python3 tools/drop_ports.py scan_out < $(EQUIV_NETLIST) > $(EQUIV_DIR)/in/netlist.v
	sed -e 's|@TOP@|$(DESIGN_TOP)|' -e "s|@LIBS@|$(EQUIV_LIBS)|" -e 's|@THREADS@|$(THREADS)|' \
	  tools/equiv.yaml.in > $(EQUIV_DIR)/job.yaml
	cd $$(cd $(EQUIV_DIR) && pwd -P) && $(EQUIV) job.yaml > $(abspath $(LOG_DIR))/equiv.log 2>&1 \
	  || (tail -20 $(abspath $(LOG_DIR))/equiv.log; exit 1)
	@grep -h Verdict $(LOG_DIR)/equiv.log
