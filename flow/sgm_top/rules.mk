# sgm_top
LEVELS += sgm_top
TAG_sgm_top := top
RTL_sgm_top := rtl/sgm_pkg.sv rtl/sgm_clock_gate.sv rtl/sgm_sync.sv rtl/sgm_sram.sv \
	$(sort $(wildcard rtl/sgm_top_*.sv)) rtl/sgm_top.sv

# The tiles enter as the tile's abstract and timing views. Until the tile's
# layout has written them, TOP_TILE_VIEWS=$(BUILD)/sgm_top/standin takes
# views made from the interface description.
TOP_TILE_VIEWS ?= $(BUILD)/sgm_tile/views
TOP_TILE_FILES := $(addprefix $(TOP_TILE_VIEWS)/sgm_tile,.lef _ss.lib _ff.lib)
TOP_STANDIN := $(BUILD)/sgm_top/standin

MACRO_LEFS_sgm_top := $(TOP_TILE_VIEWS)/sgm_tile.lef $(SRAM_LEF)
MACRO_LIBS_sgm_top := $(TOP_TILE_VIEWS)/sgm_tile_ss.lib $(SRAM_LIB)
MACRO_SS_LIBS_sgm_top := $(TOP_TILE_VIEWS)/sgm_tile_ss.lib $(SRAM_LIB)
MACRO_FF_LIBS_sgm_top := $(TOP_TILE_VIEWS)/sgm_tile_ff.lib $(SRAM_LIB)

$(addprefix $(TOP_STANDIN)/sgm_tile,.lef _ss.lib _ff.lib) &: scripts/top_standin.py doc/interface.rst
	$(PYTHON) scripts/top_standin.py --doc doc/interface.rst --out $(TOP_STANDIN)

$(eval $(call synth_rules,sgm_top))
$(BUILD)/sgm_top/synth/inputs.sha: $(TOP_TILE_FILES)

# the stage pictures read the macros' abstracts from the environment, and
# the top's chains count the tile's own chain from its report
TILE_CHAIN_REPORT := $(BUILD)/sgm_tile/final/scan_check.rpt
$(BUILD)/sgm_top/%: export MACRO_LEFS = $(MACRO_LEFS_sgm_top)
$(BUILD)/sgm_top/%: export TILE_SCAN_REPORT = $(TILE_CHAIN_REPORT)

$(eval $(call layout_stage,sgm_top,setup,$(BUILD)/sgm_top/synth/synth.v,$(TOP_TILE_FILES)))
$(eval $(call layout_stage,sgm_top,floorplan,$(BUILD)/sgm_top/setup/setup.odb))
$(eval $(call layout_stage,sgm_top,place,$(BUILD)/sgm_top/floorplan/floorplan.odb,$(TILE_CHAIN_REPORT)))
$(eval $(call layout_stage,sgm_top,cts,$(BUILD)/sgm_top/place/place.odb))
$(eval $(call layout_stage,sgm_top,route,$(BUILD)/sgm_top/cts/cts.odb))
$(eval $(call layout_stage,sgm_top,eco,$(BUILD)/sgm_top/route/route.odb))
$(eval $(call layout_stage,sgm_top,final,$(BUILD)/sgm_top/eco/eco.odb,$(TILE_CHAIN_REPORT)))

# GDS: the tile's own layout goes in; the kit's SRAM model has none, and
# its cells stay empty
MACRO_GDS_sgm_top := $(BUILD)/sgm_tile/final/sgm_tile.gds
GDS_EMPTY_sgm_top := $(SRAM_NAME)
$(eval $(call gds_rules,sgm_top))
$(BUILD)/sgm_top/final/gds.sha: $(MACRO_GDS_sgm_top)

# pictures without the power grid, which hides the macros and cells
define top_picture
$(BUILD)/sgm_top/$(1)/$(1)_cells.png: $(BUILD)/sgm_top/$(1)/$(1).odb flow/sgm_top/image.tcl
	QT_QPA_PLATFORM=offscreen $$(call layout_env,sgm_top) IMAGE_DEF=$$(@D)/$(1).def IMAGE_PNG=$$@ \
	openroad -threads $$(PNR_THREADS) -no_splash -exit flow/sgm_top/image.tcl > $$(@D)/$(1)_cells.log 2>&1

top-$(1): $(BUILD)/sgm_top/$(1)/$(1)_cells.png
endef
$(foreach stage,floorplan place cts route final,$(eval $(call top_picture,$(stage))))

# congestion map of the placed design, by layer and by region
TOP_CONGESTION_LAYERS := All M2 M3 M4 M5 M6 M7
$(BUILD)/sgm_top/place/congestion.rpt: $(BUILD)/sgm_top/place/place.odb flow/sgm_top/congestion.tcl scripts/top_congestion.py
	QT_QPA_PLATFORM=offscreen $(call layout_env,sgm_top) IMAGE_DEF=$(@D)/place.def IMAGE_PNG=$(@D)/congestion.png \
	openroad -threads $(PNR_THREADS) -no_splash -exit flow/sgm_top/congestion.tcl > $(@D)/congestion.log 2>&1
	$(PYTHON) scripts/top_congestion.py $(BUILD)/sgm_top/floorplan/regions.rpt \
	  $(foreach layer,$(TOP_CONGESTION_LAYERS),$(@D)/congestion_$(layer).csv) --out $@

# The map takes openroad's global router about ten minutes, so it is a
# target of its own, which is built to read a placement.
top-congestion: $(BUILD)/sgm_top/place/congestion.rpt

top: top-final top-gds
clean-top:
	rm -rf $(BUILD)/sgm_top/synth $(BUILD)/sgm_top/setup $(BUILD)/sgm_top/floorplan \
	  $(BUILD)/sgm_top/place $(BUILD)/sgm_top/cts $(BUILD)/sgm_top/route $(BUILD)/sgm_top/final
.PHONY: top top-congestion clean-top
