# HAND-OFF
# Both levels' views as handed over, gathered in one folder with a manifest:
# the routed lane with its views, and the top after its hold ECO
# (eco/eco.mk), whose views are written against those lane views. A second
# folder, change/, holds both levels with the detection change
# (eco/lane_change.mk).
HANDOFF_DIR = build/handoff$(if $(GRADE),/$(GRADE))
TOP_VIEW_DIR = $(FINAL_TOP)/views
TOP_SPEF = $(FINAL_TOP)/6_final.spef
FINAL_LANE_HANDOFF = $(FINAL_LANE)/views
LANE_VIEW_LEF = $(FINAL_LANE_HANDOFF)/rdr_lane.lef

.PHONY: top-views handoff handoff-files handoff-gds-check handoff-gds-check-bad pin-order pin-order-bad

handoff: top
	@$(MAKE) --no-print-directory eco
	@$(MAKE) --no-print-directory handoff-files
	$(if $(GRADE),,@$(MAKE) --no-print-directory handoff-change)

# TOP VIEWS
top-views: $(TOP_SPEF) $(TOP_VIEW_DIR)/$(TOP).lef $(TOP_VIEW_DIR)/$(TOP)_ss.lib $(TOP_VIEW_DIR)/$(TOP)_tt.lib \
  $(TOP_VIEW_DIR)/$(TOP)_ff.lib $(TOP_VIEW_DIR)/$(TOP).v $(TOP_VIEW_DIR)/$(TOP)_pg.v $(FINAL_LANE_HANDOFF)/rdr_lane_pg.v

$(TOP_VIEW_DIR)/$(TOP).views.sdc: $(TOP_SDC_FUNC) | $(TOP_VIEW_DIR)
	grep -v set_driving_cell $< > $@

$(TOP_VIEW_DIR)/$(TOP).v: $(FINAL_TOP)/6_final.def | $(TOP_VIEW_DIR)
	cp $(FINAL_TOP)/6_final.v $@

TOP_VIEW_ENV = THREADS=$(THREADS) VIEW_LEF_FILES="$(TECH_LEF) $(CELL_LEFS) $(LANE_VIEW_LEF)" \
  VIEW_DEF=$(FINAL_TOP)/6_final.def VIEW_SPEF=$(TOP_SPEF) VIEW_SDC=$(TOP_VIEW_DIR)/$(TOP).views.sdc
top_view_libs_ss = $(LIBS_SLOW) $(FINAL_LANE_HANDOFF)/rdr_lane_ss.lib
top_view_libs_tt = $(LIBS_TYPICAL) $(FINAL_LANE_HANDOFF)/rdr_lane_tt.lib
top_view_libs_ff = $(LIBS_FAST) $(FINAL_LANE_HANDOFF)/rdr_lane_ff.lib

# The slow corner's session extracts the parasitics and writes the abstract.
$(TOP_SPEF) $(TOP_VIEW_DIR)/$(TOP).lef $(TOP_VIEW_DIR)/$(TOP)_ss.lib &: $(FINAL_TOP)/6_final.def \
    $(TOP_VIEW_DIR)/$(TOP).views.sdc flow/top/views.tcl flow/top/settings.tcl $(LANE_VIEW_LEF) \
    $(FINAL_LANE_HANDOFF)/rdr_lane_ss.lib | $(TOP_VIEW_DIR)
	@echo "top: parasitics, abstract and slow timing view"
	@$(TOP_VIEW_ENV) VIEW_EXTRACT=1 VIEW_RULES=$(RCX_RULES) VIEW_CORNER=ss VIEW_LIBS="$(top_view_libs_ss)" \
	  VIEW_LIB=$(TOP_VIEW_DIR)/$(TOP)_ss.lib VIEW_ABSTRACT=$(TOP_VIEW_DIR)/$(TOP).lef \
	  $(PNR) flow/top/views.tcl > $(FINAL_TOP)/logs/views_ss.log 2>&1 || (tail -20 $(FINAL_TOP)/logs/views_ss.log; exit 1)

$(TOP_VIEW_DIR)/$(TOP)_tt.lib $(TOP_VIEW_DIR)/$(TOP)_ff.lib: $(TOP_VIEW_DIR)/$(TOP)_%.lib: $(TOP_SPEF) \
    $(TOP_VIEW_DIR)/$(TOP).views.sdc flow/top/views.tcl $(LANE_VIEW_LEF) $(FINAL_LANE_HANDOFF)/rdr_lane_%.lib | $(TOP_VIEW_DIR)
	@echo "top: timing view at $*"
	@$(TOP_VIEW_ENV) VIEW_CORNER=$* VIEW_LIBS="$(top_view_libs_$*)" VIEW_LIB=$@ \
	  $(PNR) flow/top/views.tcl > $(FINAL_TOP)/logs/views_$*.log 2>&1 || (tail -20 $(FINAL_TOP)/logs/views_$*.log; exit 1)

# NETLISTS WITH SUPPLIES
$(TOP_VIEW_DIR)/$(TOP)_pg.v: $(FINAL_TOP)/6_final.def flow/power_netlist.tcl $(LANE_VIEW_LEF) | $(TOP_VIEW_DIR)
	@echo "top: netlist with supplies"
	@THREADS=$(THREADS) NETLIST_LEF_FILES="$(TECH_LEF) $(CELL_LEFS) $(LANE_VIEW_LEF)" NETLIST_DEF=$< NETLIST_OUT=$@ \
	  $(PNR) flow/power_netlist.tcl > $(FINAL_TOP)/logs/pg_netlist.log 2>&1 || (tail -20 $(FINAL_TOP)/logs/pg_netlist.log; exit 1)

$(FINAL_LANE_HANDOFF)/rdr_lane_pg.v: $(FINAL_LANE)/6_final.def flow/power_netlist.tcl
	@echo "lane: netlist with supplies"
	@mkdir -p $(FINAL_LANE_HANDOFF)
	@THREADS=$(THREADS) NETLIST_LEF_FILES="$(TECH_LEF) $(CELL_LEFS) $(LANE_MACRO_LEFS)" NETLIST_DEF=$< NETLIST_OUT=$@ \
	  $(PNR) flow/power_netlist.tcl > $(FINAL_LANE)/logs/pg_netlist.log 2>&1 || (tail -20 $(FINAL_LANE)/logs/pg_netlist.log; exit 1)

$(TOP_VIEW_DIR):
	mkdir -p $@

# GDS OF THE TOP
# The top's GDS must hold the lane's own GDS at the four places. The bad
# input is the top streamed without the lane's GDS, which leaves the lanes
# drawn as empty cells.
GDS_CHECK = python3 flow/handoff.py gds --lane-gds $(FINAL_LANE)/6_final.gds --top-def $(FINAL_TOP)/6_final.def

handoff-gds-check: $(FINAL_TOP)/6_final.gds $(FINAL_LANE)/6_final.gds
	@mkdir -p $(HANDOFF_DIR)
	@$(GDS_CHECK) --top-gds $(FINAL_TOP)/6_final.gds > $(HANDOFF_DIR)/gds_check.rpt 2>&1; \
	  status=$$?; cat $(HANDOFF_DIR)/gds_check.rpt; exit $$status

HANDOFF_BAD_DIR = build/checks/handoff_bad
handoff-gds-check-bad: $(FINAL_TOP)/6_final.def
	@mkdir -p $(HANDOFF_BAD_DIR)
	@klayout -zz -r flow/top/merge_gds.py -rd def=$< -rd out=$(HANDOFF_BAD_DIR)/no_lane.gds \
	  -rd tech=$(PLATFORM_DIR)/KLayout/asap7.lyt -rd lefs="$(abspath $(TECH_LEF) $(CELL_LEFS) $(LANE_LEF))" \
	  -rd gds="$(abspath $(wildcard $(PLATFORM_DIR)/gds/asap7sc7p5t_28_*_220121a.gds))" > $(HANDOFF_BAD_DIR)/no_lane_gds.log 2>&1 \
	  || { tail -5 $(HANDOFF_BAD_DIR)/no_lane_gds.log; exit 1; }
	@$(GDS_CHECK) --top-gds $(HANDOFF_BAD_DIR)/no_lane.gds > $(HANDOFF_BAD_DIR)/gds_check.rpt 2>&1; \
	  status=$$?; cat $(HANDOFF_BAD_DIR)/gds_check.rpt; \
	  test $$status -ne 0 || { echo "the top without the lane's GDS passed"; exit 1; }; \
	  grep -q "^FAIL  lane drawn" $(HANDOFF_BAD_DIR)/gds_check.rpt || { echo "the top without the lane's GDS did not fail the lane's drawing"; exit 1; }; \
	  echo "the top without the lane's GDS fails as expected"

# HAND-OFF FOLDER
# Each row: file in the folder, level, kind, corners, source, and the stage
# that made the source. Spaces within a field travel as '~'.
handoff_row = $(subst $(space),~,$(1)|$(2)|$(3)|$(4)|$(5)|$(6))
HANDOFF_ROWS = \
  $(call handoff_row,rdr_lane/rdr_lane.gds,rdr_lane,GDS,-,$(FINAL_LANE)/6_final.gds,final (flow/gds_merge.py)) \
  $(call handoff_row,rdr_lane/rdr_lane.lef,rdr_lane,LEF abstract,-,$(FINAL_LANE_HANDOFF)/rdr_lane.lef,views (flow/views.tcl)) \
  $(foreach corner,ss tt ff,$(call handoff_row,rdr_lane/rdr_lane_$(corner).lib,rdr_lane,Liberty,$(corner),$(FINAL_LANE_HANDOFF)/rdr_lane_$(corner).lib,views (flow/views.tcl))) \
  $(call handoff_row,rdr_lane/rdr_lane.v,rdr_lane,netlist,-,$(FINAL_LANE_HANDOFF)/rdr_lane.v,final (flow/final.tcl)) \
  $(call handoff_row,rdr_lane/rdr_lane_pg.v,rdr_lane,netlist with supplies,-,$(FINAL_LANE_HANDOFF)/rdr_lane_pg.v,handoff (flow/power_netlist.tcl)) \
  $(call handoff_row,rdr_lane/rdr_lane.spef,rdr_lane,SPEF,ss ff tt,$(FINAL_LANE)/6_final.spef,final (flow/final.tcl)) \
  $(call handoff_row,rdr_lane/rdr_lane.func.sdc,rdr_lane,SDC,-,$(FINAL_LANE_SDC_FUNC),constraint set (func mode)) \
  $(call handoff_row,rdr_lane/rdr_lane.shift.sdc,rdr_lane,SDC,-,$(FINAL_LANE_SDC_SHIFT),constraint set (shift mode)) \
  $(call handoff_row,$(TOP)/$(TOP).gds,$(TOP),GDS,-,$(FINAL_TOP)/6_final.gds,eco-top (flow/top/merge_gds.py)) \
  $(call handoff_row,$(TOP)/$(TOP).lef,$(TOP),LEF abstract,-,$(TOP_VIEW_DIR)/$(TOP).lef,top-views (flow/top/views.tcl)) \
  $(foreach corner,ss tt ff,$(call handoff_row,$(TOP)/$(TOP)_$(corner).lib,$(TOP),Liberty,$(corner),$(TOP_VIEW_DIR)/$(TOP)_$(corner).lib,top-views (flow/top/views.tcl))) \
  $(call handoff_row,$(TOP)/$(TOP).v,$(TOP),netlist,-,$(TOP_VIEW_DIR)/$(TOP).v,eco-top (eco/top_hold.tcl)) \
  $(call handoff_row,$(TOP)/$(TOP)_pg.v,$(TOP),netlist with supplies,-,$(TOP_VIEW_DIR)/$(TOP)_pg.v,top-views (flow/power_netlist.tcl)) \
  $(call handoff_row,$(TOP)/$(TOP).spef,$(TOP),SPEF,ss ff tt,$(TOP_SPEF),top-views (flow/top/views.tcl)) \
  $(call handoff_row,$(TOP)/$(TOP).func.sdc,$(TOP),SDC,-,$(TOP_SDC_FUNC),constraint set (func mode)) \
  $(call handoff_row,$(TOP)/$(TOP).shift.sdc,$(TOP),SDC,-,$(TOP_SDC_SHIFT),constraint set (shift mode))

handoff-files: top-views handoff-gds-check $(FINAL_LANE_HANDOFF)/rdr_lane_pg.v
	@python3 flow/handoff.py manifest --out $(HANDOFF_DIR) $(foreach row,$(HANDOFF_ROWS),'$(row)')

# PIN ORDER
# The tables in doc/ are written from the routed layouts and committed. The
# floorplan check holds the placed pins to them.
pin-order: $(FINAL_LANE)/6_final.def $(FINAL_TOP)/6_final.def
	python3 flow/pin_order.py $(FINAL_LANE)/6_final.def --out doc/pin_order_rdr_lane.rst --command "make pin-order"
	python3 flow/pin_order.py $(FINAL_TOP)/6_final.def --out doc/pin_order_$(TOP).rst --command "make pin-order"

# The floorplan check must fail on a lane table with one pin moved by a track
# and on a top table with two neighbouring pins swapped.
PIN_ORDER_BAD_DIR = build/checks/pin_order_bad

pin-order-bad: $(TOP_BUILD)/3_place.def $(LANE_BUILD)/6_final.def $(LANE_LEF)
	@mkdir -p $(PIN_ORDER_BAD_DIR)
	@awk -F', ' -v OFS=', ' '$$1 == "   pix_valid" { $$6 = sprintf("%.3f", $$6 + 0.192) } { print }' \
	  doc/pin_order_rdr_lane.rst > $(PIN_ORDER_BAD_DIR)/pin_order_rdr_lane.rst
	@sed -e 's/^   in_data\[0\],/   in_data[@],/' -e 's/^   in_data\[1\],/   in_data[0],/' -e 's/^   in_data\[@\],/   in_data[1],/' \
	  doc/pin_order_$(TOP).rst > $(PIN_ORDER_BAD_DIR)/pin_order_$(TOP).rst
	@! cmp -s doc/pin_order_rdr_lane.rst $(PIN_ORDER_BAD_DIR)/pin_order_rdr_lane.rst \
	  && ! cmp -s doc/pin_order_$(TOP).rst $(PIN_ORDER_BAD_DIR)/pin_order_$(TOP).rst \
	  || { echo "pin-order-bad: the tables could not be altered"; exit 1; }
	@$(TOP_CHECK_ENV) CHECK_TOP_DEF=$(TOP_BUILD)/3_place.def CHECK_LANE_PIN_TABLE=$(PIN_ORDER_BAD_DIR)/pin_order_rdr_lane.rst \
	  CHECK_TOP_PIN_TABLE=$(PIN_ORDER_BAD_DIR)/pin_order_$(TOP).rst $(TOP_CHECK) > $(PIN_ORDER_BAD_DIR)/floorplan_check.rpt 2>&1; \
	  status=$$?; grep -E '_pin_table|floorplan check:' $(PIN_ORDER_BAD_DIR)/floorplan_check.rpt; \
	  test $$status -ne 0 || { echo "the altered pin tables passed"; exit 1; }; \
	  for item in lane_pin_table top_pin_table; do \
	    grep -q "^FAIL  $$item " $(PIN_ORDER_BAD_DIR)/floorplan_check.rpt || { echo "the altered tables did not fail $$item"; exit 1; }; \
	  done; echo "the altered pin tables fail as expected"

# The check of the top's Liberty views against flat timing
include checks/liberty_check.mk

# PICTURES FOR THE DOCUMENTS
# The README and the specification show small copies of both layout pictures,
# made from the routed layouts' pictures, and of the changed lane's picture
# with its spare islands and the spares that the change used. The 1.2 GHz
# grade's pictures carry the grade in their names.
.PHONY: doc-images
ifeq ($(GRADE),)
doc-images: $(FINAL_TOP)/6_final.png $(LANE_BUILD)/reports/rdr_lane.png build/rdr_lane_change/reports/rdr_lane_change.png
	magick $(FINAL_TOP)/6_final.png -resize 420x doc/images/calcite_rdr.png
	magick $(LANE_BUILD)/reports/rdr_lane.png -resize 320x doc/images/rdr_lane.png
	magick build/rdr_lane_change/reports/rdr_lane_change.png -resize 400x doc/images/rdr_lane_change.png
else
doc-images: $(FINAL_TOP)/6_final.png $(LANE_BUILD)/reports/rdr_lane.png
	magick $(FINAL_TOP)/6_final.png -resize 420x doc/images/calcite_rdr$(GRADE_SUFFIX).png
	magick $(LANE_BUILD)/reports/rdr_lane.png -resize 320x doc/images/rdr_lane$(GRADE_SUFFIX).png
endif
