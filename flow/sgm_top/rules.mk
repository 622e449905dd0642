# sgm_top and its derivative sgm_top_2k
# Both tops are laid out by the scripts in flow/sgm_top. The derivative's
# settings in flow/sgm_top_2k/config.tcl are read after the top's. The
# targets top-STAGE build the level that TOP names (make top-place-2k).
# The derivative has no 1.5 GHz grade, so make all builds it at 1.4 GHz alone.
LEVELS += sgm_top $(if $(filter 1400,$(GRADE)),sgm_top_2k)
TAG_sgm_top := $(if $(filter sgm_top_2k,$(TOP)),top-released,top)
TAG_sgm_top_2k := $(if $(filter sgm_top_2k,$(TOP)),top,top-derivative)
FLOW_DIR_sgm_top_2k := sgm_top
RTL_sgm_top := rtl/sgm_pkg.sv rtl/sgm_clock_gate.sv rtl/sgm_sync.sv rtl/sgm_sram.sv \
	$(filter-out rtl/sgm_top_2k.sv,$(sort $(wildcard rtl/sgm_top_*.sv))) rtl/sgm_top.sv
RTL_sgm_top_2k := $(RTL_sgm_top) rtl/sgm_top_2k.sv
# both tops' ports and body, which their files include
RTL_INCLUDES_sgm_top := rtl/sgm_top_body.svh
RTL_INCLUDES_sgm_top_2k := rtl/sgm_top_body.svh

# The tiles enter as the tile's abstract and timing views. Until the tile's
# layout has written them, TOP_TILE_VIEWS=$(BUILD)/sgm_top/standin takes
# views made from the interface description.
TOP_TILE_VIEWS ?= $(BUILD)/sgm_tile/views
TOP_TILE_FILES := $(addprefix $(TOP_TILE_VIEWS)/sgm_tile,.lef _ss.lib _ff.lib)
TOP_STANDIN := $(BUILD)/sgm_top/standin

$(addprefix $(TOP_STANDIN)/sgm_tile,.lef _ss.lib _ff.lib) &: scripts/top_standin.py doc/interface.rst
	$(PYTHON) scripts/top_standin.py --doc doc/interface.rst --out $(TOP_STANDIN)

# the top's chains count the tile's own chain from its report
TILE_CHAIN_REPORT := $(BUILD)/sgm_tile/final/scan_check.rpt

# $(call top_rules,LEVEL,FURTHER LAYOUT INPUTS)
define top_rules
MACRO_LEFS_$(1) := $$(TOP_TILE_VIEWS)/sgm_tile.lef $$(SRAM_LEF)
MACRO_LIBS_$(1) := $$(TOP_TILE_VIEWS)/sgm_tile_ss.lib $$(SRAM_LIB)
MACRO_SS_LIBS_$(1) := $$(TOP_TILE_VIEWS)/sgm_tile_ss.lib $$(SRAM_LIB)
MACRO_FF_LIBS_$(1) := $$(TOP_TILE_VIEWS)/sgm_tile_ff.lib $$(SRAM_LIB)

$$(eval $$(call synth_rules,$(1)))
$$(BUILD)/$(1)/synth/inputs.sha: $$(TOP_TILE_FILES)

# the stage pictures read the macros' abstracts from the environment
$$(BUILD)/$(1)/%: export MACRO_LEFS = $$(MACRO_LEFS_$(1))
$$(BUILD)/$(1)/%: export TILE_SCAN_REPORT = $$(TILE_CHAIN_REPORT)

$$(eval $$(call layout_stage,$(1),setup,$$(BUILD)/$(1)/synth/synth.v,$$(TOP_TILE_FILES) $(2)))
$$(eval $$(call layout_stage,$(1),floorplan,$$(BUILD)/$(1)/setup/setup.odb,$(2)))
$$(eval $$(call layout_stage,$(1),place,$$(BUILD)/$(1)/floorplan/floorplan.odb,$$(TILE_CHAIN_REPORT) flow/sgm_top/scan_tail.tcl $(2)))
$$(eval $$(call layout_stage,$(1),cts,$$(BUILD)/$(1)/place/place.odb,flow/sgm_top/arrival.tcl flow/sgm_top/sram_trim.tcl $(2)))
$$(eval $$(call layout_stage,$(1),route,$$(BUILD)/$(1)/cts/cts.odb,$(2)))
$$(eval $$(call layout_stage,$(1),eco,$$(BUILD)/$(1)/route/route.odb,flow/sgm_top/arrival.tcl flow/sgm_top/sram_trim.tcl $(2)))
$$(eval $$(call layout_stage,$(1),final,$$(BUILD)/$(1)/eco/eco.odb,$$(TILE_CHAIN_REPORT) $(2)))

# GDS: the tile's own layout goes in; the kit's SRAM model has none, and
# its cells stay empty
MACRO_GDS_$(1) := $$(BUILD)/sgm_tile/final/sgm_tile.gds
GDS_EMPTY_$(1) := $$(SRAM_NAME)
$$(eval $$(call gds_rules,$(1)))
$$(BUILD)/$(1)/final/gds.sha: $$(MACRO_GDS_$(1))

$$(foreach stage,floorplan place cts route final,$$(eval $$(call top_picture,$(1),$$(stage))))

$$(BUILD)/$(1)/place/congestion.rpt: $$(BUILD)/$(1)/place/place.odb flow/sgm_top/congestion.tcl scripts/top_congestion.py
	QT_QPA_PLATFORM=offscreen $$(call layout_env,$(1)) IMAGE_DEF=$$(@D)/place.def IMAGE_PNG=$$(@D)/congestion.png \
	openroad -threads $$(PNR_THREADS) -no_splash -exit flow/sgm_top/congestion.tcl > $$(@D)/congestion.log 2>&1
	$$(PYTHON) scripts/top_congestion.py $$(BUILD)/$(1)/floorplan/regions.rpt \
	  $$(foreach layer,$$(TOP_CONGESTION_LAYERS),$$(@D)/congestion_$$(layer).csv) --out $$@

$$(TAG_$(1))-congestion: $$(BUILD)/$(1)/place/congestion.rpt
$$(TAG_$(1)): $$(TAG_$(1))-final $$(TAG_$(1))-gds
.PHONY: $$(TAG_$(1)) $$(TAG_$(1))-congestion
endef

# pictures without the power grid, which hides the macros and cells
define top_picture
$(BUILD)/$(1)/$(2)/$(2)_cells.png: $(BUILD)/$(1)/$(2)/$(2).odb flow/sgm_top/image.tcl
	QT_QPA_PLATFORM=offscreen $$(call layout_env,$(1)) IMAGE_DEF=$$(@D)/$(2).def IMAGE_PNG=$$@ \
	openroad -threads $$(PNR_THREADS) -no_splash -exit flow/sgm_top/image.tcl > $$(@D)/$(2)_cells.log 2>&1

$(TAG_$(1))-$(2): $(BUILD)/$(1)/$(2)/$(2)_cells.png
endef

# congestion map of the placed design, by layer and by region
# The map takes openroad's global router about ten minutes, so it is a
# target of its own, which is built to read a placement.
TOP_CONGESTION_LAYERS := All M2 M3 M4 M5 M6 M7

$(eval $(call top_rules,sgm_top))
$(eval $(call top_rules,sgm_top_2k,flow/sgm_top_2k/config.tcl))

clean-top:
	rm -rf $(addprefix $(TOP_BUILD)/,synth setup floorplan place cts route eco final)
.PHONY: clean-top
