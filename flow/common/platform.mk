# ASAP7 views, read where the platform installs them

PLATFORM_DIR ?= $(FLOW_HOME)/platforms/asap7
LIB_DIR := $(PLATFORM_DIR)/lib/NLDM
LEF_DIR := $(PLATFORM_DIR)/lef

# threshold flavours, LVT first so that flops and clock buffers come from it
VT_TAGS := L SL R
vt_name = $(if $(filter L,$(1)),LVT,$(if $(filter SL,$(1)),SLVT,RVT))

# cell libraries of one corner: $(call corner_libs,SS)
corner_libs = $(foreach vt,$(VT_TAGS),\
  $(LIB_DIR)/asap7sc7p5t_SEQ_$(call vt_name,$(vt))_$(1)_nldm_220123.lib \
  $(LIB_DIR)/asap7sc7p5t_INVBUF_$(call vt_name,$(vt))_$(1)_nldm_220122.lib.gz \
  $(LIB_DIR)/asap7sc7p5t_SIMPLE_$(call vt_name,$(vt))_$(1)_nldm_211120.lib.gz \
  $(LIB_DIR)/asap7sc7p5t_AO_$(call vt_name,$(vt))_$(1)_nldm_211120.lib.gz \
  $(LIB_DIR)/asap7sc7p5t_OA_$(call vt_name,$(vt))_$(1)_nldm_211120.lib.gz)

SS_LIBS := $(call corner_libs,SS)
FF_LIBS := $(call corner_libs,FF)
TT_LIBS := $(call corner_libs,TT)

TECH_LEF := $(LEF_DIR)/asap7_tech_1x_201209.lef
CELL_LEFS := $(foreach vt,$(VT_TAGS),$(LEF_DIR)/asap7sc7p5t_28_$(vt)_1x_220121a.lef)

SRAM_NAME := fakeram7_256x256
SRAM_LEF := $(LEF_DIR)/$(SRAM_NAME).lef
SRAM_LIB := $(LIB_DIR)/$(SRAM_NAME).lib

SET_RC_TCL := $(PLATFORM_DIR)/setRC.tcl
RCX_RULES := $(PLATFORM_DIR)/rcx_patterns.rules
KLAYOUT_TECH := $(PLATFORM_DIR)/KLayout/asap7.lyt
CELL_GDS := $(foreach vt,$(VT_TAGS),$(PLATFORM_DIR)/gds/asap7sc7p5t_28_$(vt)_220121a.gds)

export PLATFORM_DIR TECH_LEF CELL_LEFS SS_LIBS FF_LIBS TT_LIBS SET_RC_TCL RCX_RULES

# cells left out
# The small cells crowd the pins (the platform bars them too). Flops need a
# scan twin, and flops come in LVT alone. Synthesis keeps the RTL's clock
# gates, and the scan flops come in by the swap after the floorplan.
DONT_USE_CELLS := *x1p*_ASAP7* *xp*_ASAP7* DFFHQx4_* DFFLQ* DFFASRHQN* DHL* DLL* SDFL* \
	DFFHQN*_R DFFHQN*_SL
SYNTH_DONT_USE := $(DONT_USE_CELLS) SDFH*
PNR_DONT_USE := $(DONT_USE_CELLS) SDFH* ICG*
