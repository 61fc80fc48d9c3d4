# PATCHED SOURCES
# A copy of the RTL, model, bench, cases and design descriptions under
# build/change, with the change's patches applied in name order and exactly
# (no fuzz), every case removed and written again by the patched model, so
# that a case it does not write is missing rather than stale, and design
# descriptions that point into the copy and add the change's directed run.
# Only files that git tracks are copied, so that make rebuilds the copy from
# a clean checkout.
CHANGE_PATCHES = $(sort $(wildcard eco/change/*.patch))
CHANGE_COPIED = $(shell git ls-files rtl model tb tests/cases designs 2>/dev/null)
CHANGE_RUNS ?= +test=zero

$(CHANGE_SOURCES)/sources.stamp: $(CHANGE_PATCHES) $(CHANGE_COPIED) eco/change/sources.mk eco/change/designs.py FORCE
	@mkdir -p $(CHANGE_SOURCES)
	$(call stamp,$(CHANGE_PATCHES) $(CHANGE_COPIED) eco/change/sources.mk eco/change/designs.py,CHANGE_RUNS)

$(CHANGE_SOURCES)/designs/rdr_lane.json: $(CHANGE_SOURCES)/sources.stamp
	@echo "change: patched sources -> $(CHANGE_SOURCES)"
	@rm -rf $(CHANGE_SOURCES)/rtl $(CHANGE_SOURCES)/model $(CHANGE_SOURCES)/tb $(CHANGE_SOURCES)/tests $(CHANGE_SOURCES)/designs
	@mkdir -p $(CHANGE_SOURCES)
	@tar cf - $(CHANGE_COPIED) | tar xf - -C $(CHANGE_SOURCES)
	@for patch in $(CHANGE_PATCHES); do \
	  patch -p1 -s -F 0 -N --no-backup-if-mismatch --reject-file=- -d $(CHANGE_SOURCES) < $$patch \
	    || { echo "change: $$patch does not apply"; exit 1; }; \
	done
	@rm -f $(CHANGE_SOURCES)/tests/cases/*.cmd.hex $(CHANGE_SOURCES)/tests/cases/*.tiles.hex $(CHANGE_SOURCES)/tests/cases/*.cand.hex
	@cd $(CHANGE_SOURCES) && python3 -m model.gen_cases --output tests/cases --package rtl/rdr_pkg.sv \
	  > gen_cases.log 2>&1 || { tail -5 gen_cases.log; exit 1; }
	@python3 eco/change/designs.py $(CHANGE_SOURCES) "$(CHANGE_RUNS)"

$(CHANGE_SOURCES)/designs/calcite_rdr.json $(CHANGE_SOURCES)/designs/rdr_lane_1200.json $(CHANGE_SOURCES)/designs/calcite_rdr_1200.json: $(CHANGE_SOURCES)/designs/rdr_lane.json ;

.PHONY: change-sources
change-sources: $(CHANGE_SOURCES)/designs/rdr_lane.json
