# ASAP7 VIEWS
# Liberty, LEF and GDS are read in place from the flow's platform folder.
PLATFORM_DIR ?= $(FLOW_HOME)/platforms/asap7
LIB_DIR = $(PLATFORM_DIR)/lib/NLDM

# Threshold flavours by their file tags (L, R, SL). The first gives the
# flip-flops, clock buffers, taps and ties.
vt_tag = $(patsubst %VT,%,$(1))
PRIMARY_VT = $(call vt_tag,$(firstword $(VT_LIST)))

libs_at = $(foreach vt,$(VT_LIST), \
  $(LIB_DIR)/asap7sc7p5t_SEQ_$(vt)_$(1)_nldm_220123.lib \
  $(LIB_DIR)/asap7sc7p5t_INVBUF_$(vt)_$(1)_nldm_220122.lib.gz \
  $(LIB_DIR)/asap7sc7p5t_SIMPLE_$(vt)_$(1)_nldm_211120.lib.gz \
  $(LIB_DIR)/asap7sc7p5t_AO_$(vt)_$(1)_nldm_211120.lib.gz \
  $(LIB_DIR)/asap7sc7p5t_OA_$(vt)_$(1)_nldm_211120.lib.gz)

LIBS_SLOW = $(call libs_at,SS)
LIBS_FAST = $(call libs_at,FF)
LIBS_TYPICAL = $(call libs_at,TT)

# The fakeram views are typical only and serve every corner.
MACRO_LIBS = $(foreach macro,$(MACROS),$(LIB_DIR)/$(macro).lib)
MACRO_LEFS = $(foreach macro,$(MACROS),$(PLATFORM_DIR)/lef/$(macro).lef)

TECH_LEF = $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef
CELL_LEFS = $(foreach vt,$(VT_LIST),$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(call vt_tag,$(vt))_1x_220121a.lef)
CELL_GDS = $(foreach vt,$(VT_LIST),$(PLATFORM_DIR)/gds/asap7sc7p5t_28_$(call vt_tag,$(vt))_220121a.gds)

SITE = asap7sc7p5t
TAP_CELL = TAPCELL_ASAP7_75t_$(PRIMARY_VT)
TRACKS_TCL = $(PLATFORM_DIR)/openRoad/make_tracks.tcl
RC_TCL = $(PLATFORM_DIR)/setRC.tcl
RCX_RULES = $(PLATFORM_DIR)/rcx_patterns.rules

# Cells kept out of synthesis and repair. The kit's thin cells crowd the
# routing, scan flops and clock gates come only from the scan step and the
# RTL, and DFFHQx4 has no scan twin. Flip-flops of the other flavours are
# barred so that every register takes the first one.
DONT_USE = *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* DFFL* DFFASRHQN* DHL* DLL* \
  $(foreach vt,$(wordlist 2,$(words $(VT_LIST)),$(VT_LIST)),DFFHQN*_ASAP7_75t_$(call vt_tag,$(vt)))
