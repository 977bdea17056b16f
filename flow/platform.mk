# ============================================================================
# platform.mk  ASAP7 files used by synthesis and layout
# ============================================================================

PLATFORM_DIR ?= $(FLOW_HOME)/platforms/asap7
LIB_DIR      := $(PLATFORM_DIR)/lib/NLDM
LEF_DIR      := $(PLATFORM_DIR)/lef

# Liberty of one corner: SS at 0.63 V and 100 C, TT, FF
VT_TAGS      := RVT LVT SLVT
corner_libs   = $(foreach vt,$(VT_TAGS), \
                  $(LIB_DIR)/asap7sc7p5t_AO_$(vt)_$(1)_nldm_211120.lib.gz \
                  $(LIB_DIR)/asap7sc7p5t_INVBUF_$(vt)_$(1)_nldm_220122.lib.gz \
                  $(LIB_DIR)/asap7sc7p5t_OA_$(vt)_$(1)_nldm_211120.lib.gz \
                  $(LIB_DIR)/asap7sc7p5t_SEQ_$(vt)_$(1)_nldm_220123.lib \
                  $(LIB_DIR)/asap7sc7p5t_SIMPLE_$(vt)_$(1)_nldm_211120.lib.gz)
LIB_FILES         := $(call corner_libs,SS)
LIB_FILES_typical := $(call corner_libs,TT)
LIB_FILES_fast    := $(call corner_libs,FF)

TECH_LEF     := $(LEF_DIR)/asap7_tech_1x_201209.lef
CELL_LEFS    := $(LEF_DIR)/asap7sc7p5t_28_R_1x_220121a.lef \
                $(LEF_DIR)/asap7sc7p5t_28_L_1x_220121a.lef \
                $(LEF_DIR)/asap7sc7p5t_28_SL_1x_220121a.lef

# Macros of each level
SLICE_MACROS := fakeram_256x64 fakeram7_64x28
TOP_MACROS   := fakeram7_256x32 fakeregfile_128x64
macro_libs    = $(foreach m,$(1),$(LIB_DIR)/$(m).lib)
macro_lefs    = $(foreach m,$(1),$(LEF_DIR)/$(m).lef)

RC_SCRIPT    := $(PLATFORM_DIR)/setRC.tcl
TRACKS_SCRIPT := $(PLATFORM_DIR)/openRoad/make_tracks.tcl
RC_RULES     := $(PLATFORM_DIR)/rcx_patterns.rules
LAYER_MAP    := $(PLATFORM_DIR)/KLayout/asap7.lyt
CELL_GDS     := $(foreach vt,R L SL,$(PLATFORM_DIR)/gds/asap7sc7p5t_28_$(vt)_220121a.gds)
