SHELL := bash
.SHELLFLAGS := -o pipefail -c
.DELETE_ON_ERROR:
.SUFFIXES:
.DEFAULT_GOAL := all

include tools/tools.mk
include flow/common/platform.mk

PYTHON ?= python3
LEVELS :=

# speed grades
# The same RTL is closed at two core clocks: 1400 (714 ps, release 1.0.1) and
# 1500 (666 ps). GRADE picks one. Each grade builds under a folder of its own
# and signs off under configurations of its own (sgm_tile, sgm_top and
# sgm_tile_1500, sgm_top_1500). Every target has a twin for the 1.5 GHz grade
# with the suffix -1500 (make tile-1500, make flat-timing-1500), and
# make signoff runs the steps of both grades.
GRADES := 1400 1500
GRADE ?= 1400
ifeq ($(filter $(GRADE),$(GRADES)),)
$(error GRADE is $(GRADE), not one of $(GRADES))
endif
CORE_PERIOD_PS_1400 := 714
CORE_PERIOD_PS_1500 := 666
GRADE_SUFFIX_1400 :=
GRADE_SUFFIX_1500 := _1500
BUILD_1400 := build
BUILD_1500 := build/grade_1500
CORE_PERIOD_PS := $(CORE_PERIOD_PS_$(GRADE))
CORE_PERIOD_NS := $(shell awk 'BEGIN { printf "%.3f", $(CORE_PERIOD_PS) / 1000 }')
GRADE_SUFFIX := $(GRADE_SUFFIX_$(GRADE))
BUILD := $(BUILD_$(GRADE))
# the constraints read the core period from here, as sign-off's modes set it
export GRADE CORE_PERIOD_PS

# a level's sign-off configuration and design description in this grade
config = signoff/$(1)$(GRADE_SUFFIX).toml
limits = signoff/$(1)$(GRADE_SUFFIX).limits.toml
design = designs/$(1)$(GRADE_SUFFIX).json

%-1500:
	@$(MAKE) --no-print-directory GRADE=1500 $*

# a later change by metal alone (the kit of release 1.2's change)
# Release 1.2 made its change as a patch that make applied to a copy
# (ECO_SRC) and a metal-only ECO on each grade's routed top. Since release
# 1.3 that change is in rtl/, and the kit stays for a later change: given
# ECO_PATCH, CHANGE=eco points the top-level checks at the changed top, and
# every such target has a twin with the suffix -eco (eco/README.rst).
ECO_SRC := build/eco/src
CHANGE ?=
ifeq ($(filter $(CHANGE),eco),)
ifneq ($(CHANGE),)
$(error CHANGE is $(CHANGE), not eco)
endif
endif
CHANGE_SUFFIX := $(if $(CHANGE),_$(CHANGE))
export CHANGE

%-eco:
	@$(MAKE) --no-print-directory CHANGE=eco $*

# products
# sgm_top_2k is the derivative for rows of up to 2,048 pixels on the same
# tiles, at 1.4 GHz alone. TOP picks the top that the top-level targets build
# and check, and every such target has a twin with the suffix -2k (make
# top-2k, make flat-timing-2k).
TOPS := sgm_top sgm_top_2k
TOP ?= sgm_top
ifeq ($(filter $(TOP),$(TOPS)),)
$(error TOP is $(TOP), not one of $(TOPS))
endif
ifeq ($(TOP)$(GRADE),sgm_top_2k1500)
$(error sgm_top_2k has no 1.5 GHz grade)
endif
ifeq ($(TOP)$(CHANGE),sgm_top_2keco)
$(error sgm_top_2k has no metal-only change)
endif
TOP_BUILD = $(BUILD)/$(TOP)$(CHANGE_SUFFIX)
export TOP

%-2k:
	@$(MAKE) --no-print-directory TOP=sgm_top_2k $*

# A stage runs again when the content of its inputs changes. Each stage keeps
# a stamp with the hashes of its inputs and settings, and the stamp file is
# rewritten only when that text changes, because build/ outlives checkouts
# and file dates say nothing there.
# $(call stamp,FILES,WORDS)
stamp = mkdir -p $(@D) && { printf '%s\n' $(2) '$(TOOL_VERSIONS)'; sha256sum $(1); } > $@.new \
	&& { cmp -s $@.new $@ && rm -f $@.new || mv -f $@.new $@; }

# $(call stamp_to,FILE,FILES): the same stamp for a rule whose target is not the stamp
stamp_to = { printf '%s\n' '$(TOOL_VERSIONS)'; sha256sum $(2); } > $(1).new && \
	{ cmp -s $(1).new $(1) && rm -f $(1).new || mv -f $(1).new $(1); }

FLOW_COMMON := $(sort $(wildcard flow/common/*.tcl))
LAYOUT_SETTINGS = $(TECH_LEF) $(CELL_LEFS) $(SS_LIBS) $(FF_LIBS) $(PNR_DONT_USE) $(PNR_THREADS) grade=$(GRADE) period=$(CORE_PERIOD_PS)

layout_env = LEVEL=$(1) RESULT_DIR=$(BUILD)/$(1) SDC_FILE=constraints/$(1).sdc \
	NETLIST=$(BUILD)/$(1)/synth/synth.v HOOK_DIR=$(HOOK_DIR) DONT_USE="$(PNR_DONT_USE)" \
	MACRO_LEFS="$(MACRO_LEFS_$(1))" MACRO_SS_LIBS="$(MACRO_SS_LIBS_$(1))" MACRO_FF_LIBS="$(MACRO_FF_LIBS_$(1))"

# $(call picture,DEF,PNG)
picture = QT_QPA_PLATFORM=offscreen PICTURE_DEF=$(1) PICTURE_PNG=$(2) \
	openroad -threads $(PNR_THREADS) -no_splash -exit flow/common/picture.tcl > $(basename $(2)).picture.log 2>&1

# synthesis of a level from RTL_<level>, with BLACKBOXES_<level>,
# MACRO_LIBS_<level> (slow views, read last) and MACRO_LEFS_<level>
define synth_rules
$(BUILD)/$(1)/synth/inputs.sha: FORCE
	@$$(call stamp,$$(RTL_$(1)) $$(RTL_INCLUDES_$(1)) constraints/$(1).sdc $$(SYNTH_SCRIPT) scripts/vt_share.py $$(MACRO_LIBS_$(1)),$$(SS_LIBS) $$(SYNTH_DONT_USE) $$(BLACKBOXES_$(1)) $$(SYNTH_THREADS) grade=$(GRADE) period=$(CORE_PERIOD_PS))

$(BUILD)/$(1)/synth/synth.v: $(BUILD)/$(1)/synth/inputs.sha
	@echo "== $(1): synthesis"
	@SYNTH_TOP=$(1) SYNTH_OUT=$$(@D) SYNTH_RTL="$$(RTL_$(1))" SYNTH_LIBS="$$(SS_LIBS)" \
	SYNTH_MACRO_LIBS="$$(MACRO_LIBS_$(1))" SYNTH_MACRO_LEFS="$$(MACRO_LEFS_$(1))" \
	SYNTH_BLACKBOXES="$$(BLACKBOXES_$(1))" SYNTH_SDC=constraints/$(1).sdc \
	SYNTH_THREADS=$$(SYNTH_THREADS) SYNTH_DONT_USE="$$(SYNTH_DONT_USE)" \
	$$(run_synth) 2>&1 | tee $$(@D)/synth.log
	$$(PYTHON) scripts/vt_share.py $$@ --report $$(@D)/vt_share.rpt

$(TAG_$(1))-synth: $(BUILD)/$(1)/synth/synth.v
.PHONY: $(TAG_$(1))-synth
endef

# one layout stage: $(call layout_stage,LEVEL,STAGE,FILE IT READS,FURTHER INPUTS)
# The script flow/LEVEL/STAGE.tcl writes build/LEVEL/STAGE/STAGE.odb, and a
# picture is drawn from the DEF where it writes one. A level whose scripts are
# another's names that level in FLOW_DIR_<level>.
flow_dir = $(or $(FLOW_DIR_$(1)),$(1))
define layout_stage
$(BUILD)/$(1)/$(2)/inputs.sha: FORCE | $(3)
	@$$(call stamp,flow/$(call flow_dir,$(1))/$(2).tcl flow/$(call flow_dir,$(1))/config.tcl $$(wildcard flow/$(call flow_dir,$(1))/grade_$(GRADE).tcl flow/$(call flow_dir,$(1))/pins_placed.tcl) $$(FLOW_COMMON) constraints/$(1).sdc $$(wildcard $$(HOOK_DIR)/*.tcl) $(3) $(4) $$(MACRO_LEFS_$(1)) $$(MACRO_SS_LIBS_$(1)) $$(MACRO_FF_LIBS_$(1)),$$(LAYOUT_SETTINGS))

$(BUILD)/$(1)/$(2)/$(2).odb: $(BUILD)/$(1)/$(2)/inputs.sha
	@echo "== $(1): $(2)"
	@rm -f $$(@D)/$(2).def
	@$$(call layout_env,$(1)) $$(call run_pnr,flow/$(call flow_dir,$(1))/$(2).tcl) 2>&1 | tee $$(@D)/$(2).log
	@if [ -f $$(@D)/$(2).def ]; then $$(call picture,$$(@D)/$(2).def,$$(@D)/$(2).png); fi

$(TAG_$(1))-$(2): $(BUILD)/$(1)/$(2)/$(2).odb
.PHONY: $(TAG_$(1))-$(2)
endef

# sgm_tile
LEVELS += sgm_tile
TAG_sgm_tile := tile
RTL_sgm_tile := rtl/sgm_pkg.sv rtl/sgm_clock_gate.sv $(sort $(wildcard rtl/sgm_tile_*.sv)) rtl/sgm_tile.sv
TILE_VIEWS := $(addprefix $(BUILD)/sgm_tile/views/sgm_tile,.lef _ss.lib _ff.lib _tt.lib)

$(eval $(call synth_rules,sgm_tile))
$(eval $(call layout_stage,sgm_tile,setup,$(BUILD)/sgm_tile/synth/synth.v))
$(eval $(call layout_stage,sgm_tile,floorplan,$(BUILD)/sgm_tile/setup/setup.odb))
$(eval $(call layout_stage,sgm_tile,place,$(BUILD)/sgm_tile/floorplan/floorplan.odb))
$(eval $(call layout_stage,sgm_tile,cts,$(BUILD)/sgm_tile/place/place.odb))
$(eval $(call layout_stage,sgm_tile,route,$(BUILD)/sgm_tile/cts/cts.odb))
$(eval $(call layout_stage,sgm_tile,eco,$(BUILD)/sgm_tile/route/route.odb))
$(eval $(call layout_stage,sgm_tile,final,$(BUILD)/sgm_tile/eco/eco.odb))

# GDS of a level's final layout, with MACRO_GDS_<level> for its macros
define gds_rules
$(BUILD)/$(1)/final/gds.sha: FORCE | $(BUILD)/$(1)/final/final.odb
	@$$(call stamp,scripts/def2gds.py $(BUILD)/$(1)/final/$(1).def $$(MACRO_GDS_$(1)) $$(MACRO_LEFS_$(1)),$$(GDS_EMPTY_$(1)) $$(CELL_GDS) $$(KLAYOUT_TECH) $$(TECH_LEF) $$(CELL_LEFS))

$(BUILD)/$(1)/final/$(1).gds: $(BUILD)/$(1)/final/gds.sha
	@echo "== $(1): GDS"
	$$(PYTHON) scripts/def2gds.py --tech $$(KLAYOUT_TECH) --top $(1) \
	  $$(addprefix --lef ,$$(TECH_LEF) $$(CELL_LEFS) $$(MACRO_LEFS_$(1))) \
	  $$(addprefix --gds ,$$(CELL_GDS) $$(MACRO_GDS_$(1))) $$(addprefix --allow-empty ,$$(GDS_EMPTY_$(1))) \
	  $(BUILD)/$(1)/final/$(1).def $$@ 2>&1 | tee $(BUILD)/$(1)/final/gds.log

$(TAG_$(1))-gds: $(BUILD)/$(1)/final/$(1).gds
.PHONY: $(TAG_$(1))-gds
endef

$(eval $(call gds_rules,sgm_tile))

# Each timing view is written in a session of its own, since a view written
# with both corners loaded takes the slow clock-to-output at the fast corner.
$(BUILD)/sgm_tile/views/inputs.sha: FORCE | $(BUILD)/sgm_tile/final/final.odb
	@$(call stamp,flow/sgm_tile/views.tcl flow/sgm_tile/config.tcl $(wildcard flow/sgm_tile/grade_$(GRADE).tcl) $(FLOW_COMMON) constraints/sgm_tile.sdc $(BUILD)/sgm_tile/final/final.odb,$(LAYOUT_SETTINGS))

$(TILE_VIEWS) &: $(BUILD)/sgm_tile/views/inputs.sha
	@echo "== sgm_tile: views"
	for corner in slow fast typical; do \
	  $(call layout_env,sgm_tile) VIEW_CORNER=$$corner $(call run_pnr,flow/sgm_tile/views.tcl) 2>&1 \
	    | tee $(@D)/views_$$corner.log || exit 1; \
	done

# parasitics of the final tile, which the flat timing of the top reads
$(BUILD)/sgm_tile/final/sgm_tile.spef: $(BUILD)/sgm_tile/final/final.odb flow/sgm_tile/spef.tcl
	@echo "== sgm_tile: parasitics"
	@$(call layout_env,sgm_tile) $(call run_pnr,flow/sgm_tile/spef.tcl) > $(@D)/spef.log 2>&1 || { tail -20 $(@D)/spef.log; exit 1; }

# The tiles' RTL, constraints and flow are release 1.2's, so both grades'
# tile layouts and views must be byte-identical to that release's.
# runs/tile_1_2.sha256 holds their hashes from release 1.2's build; its DEF
# and GDS hashes equal those that the tiles' sign-off reports of release
# 1.2's clean rebuild give. The fault changes one hash in a copy.
TILE_RELEASED := runs/tile_1_2.sha256

tile-unchanged:
	sha256sum --check --strict $(TILE_RELEASED)

tile-unchanged-fault:
	@mkdir -p $(BUILD)/checks/faults
	sed '1s/^./0/;1s/^00/01/' $(TILE_RELEASED) > $(BUILD)/checks/faults/tile_1_2.sha256
	! cmp -s $(TILE_RELEASED) $(BUILD)/checks/faults/tile_1_2.sha256
	! sha256sum --check --strict $(BUILD)/checks/faults/tile_1_2.sha256 > $(BUILD)/checks/faults/tile_unchanged.txt 2>&1
	grep -q ': FAILED$$' $(BUILD)/checks/faults/tile_unchanged.txt
	@echo "the tile comparison failed on the changed hash, as it must"
.PHONY: tile-unchanged tile-unchanged-fault

# The released tops of both grades (release 1.3's commit 477303b, built at
# four threads) must stay byte-identical while the derivative, which is laid
# out with the same scripts, changes: runs/top_1_3.sha256 holds the hashes of
# each grade's final DEF, GDS, netlist and parasitics and of its hand-off
# abstract, timing models and constraints from that commit's clean rebuild.
# The fault writes a copy of the list whose 1.5 GHz GDS line points at a
# copy of that GDS with one byte changed.
TOP_RELEASED := runs/top_1_3.sha256

top-unchanged:
	sha256sum --check --strict $(TOP_RELEASED)

top-unchanged-fault:
	@mkdir -p $(BUILD)/checks/faults
	cp $(BUILD_1500)/sgm_top/final/sgm_top.gds $(BUILD)/checks/faults/top_unchanged.gds
	printf 'X' | dd of=$(BUILD)/checks/faults/top_unchanged.gds bs=1 seek=4096 conv=notrunc status=none
	! cmp -s $(BUILD_1500)/sgm_top/final/sgm_top.gds $(BUILD)/checks/faults/top_unchanged.gds
	sed 's#  build/grade_1500/sgm_top/final/sgm_top.gds$$#  $(BUILD)/checks/faults/top_unchanged.gds#' $(TOP_RELEASED) \
	  > $(BUILD)/checks/faults/top_1_3.sha256
	grep -q 'checks/faults/top_unchanged.gds$$' $(BUILD)/checks/faults/top_1_3.sha256
	! sha256sum --check --strict $(BUILD)/checks/faults/top_1_3.sha256 > $(BUILD)/checks/faults/top_unchanged.txt 2>&1
	grep -q 'top_unchanged.gds: FAILED$$' $(BUILD)/checks/faults/top_unchanged.txt
	test "$$(grep -c ': FAILED$$' $(BUILD)/checks/faults/top_unchanged.txt)" = 1
	@rm -f $(BUILD)/checks/faults/top_unchanged.gds
	@echo "the top comparison failed on the changed GDS, and on it alone, as it must"

# The part of that comparison that continuous integration can make, on the
# files that it builds: each grade's final DEF, netlist and parasitics.
top-unchanged-final:
	@mkdir -p $(BUILD)/checks
	grep -E '/final/sgm_top\.(def|v|spef)$$' $(TOP_RELEASED) > $(BUILD)/checks/top_1_3_final.sha256
	test "$$(wc -l < $(BUILD)/checks/top_1_3_final.sha256)" = 6
	sha256sum --check --strict $(BUILD)/checks/top_1_3_final.sha256
.PHONY: top-unchanged top-unchanged-fault top-unchanged-final

tile-views: $(TILE_VIEWS)
tile-spef: $(BUILD)/sgm_tile/final/sgm_tile.spef
tile: tile-views tile-gds tile-spef
clean-tile:
	rm -rf $(BUILD)/sgm_tile
.PHONY: tile-views tile-spef tile clean-tile

-include $(sort $(wildcard flow/*/rules.mk))
include eco/rules.mk

all: $(foreach level,$(LEVELS),$(TAG_$(level)))

FORCE:
.PHONY: all FORCE

# continuous integration
# The flow runs at full size as far as each level goes, and each level's last
# stage is held to its gates; a miss fails unless runs/open_steps lists it.
CI_DIR = $(BUILD)/ci
CI_STAGE_sgm_tile := final
CI_STAGE_sgm_top := final
CI_ROUTE_sgm_tile := $(BUILD)/sgm_tile/route/drc.rpt
CI_ROUTE_sgm_top := $(BUILD)/sgm_top/route/drc.rpt
CI_STAGE_sgm_top_2k := final
CI_ROUTE_sgm_top_2k := $(BUILD)/sgm_top_2k/route/drc.rpt

define ci_gate
ci-gate-$(1): $(TAG_$(1))-$(CI_STAGE_$(1))
	@mkdir -p $(CI_DIR)/$(1)
	@$$(call layout_env,$(1)) GATE_STAGE=$(CI_STAGE_$(1)) GATE_REPORT=$(CI_DIR)/$(1)/gate.rpt \
	  $$(call run_pnr,scripts/flow_gate.tcl) > $(CI_DIR)/$(1)/gate.log 2>&1 \
	  || { tail -20 $(CI_DIR)/$(1)/gate.log; exit 1; }
	@$(PYTHON) scripts/check_flow.py --level $(1) --stage $(CI_STAGE_$(1)) --report $(CI_DIR)/$(1)/gate.rpt \
	  --log $(CI_DIR)/$(1)/gate.log --check-setup $(CI_DIR)/$(1)/check_setup.rpt \
	  --bounded $(CI_DIR)/$(1)/bounded.rpt $(if $(CI_ROUTE_$(1)),--drc $(CI_ROUTE_$(1)))
.PHONY: ci-gate-$(1)
endef
$(foreach level,$(LEVELS),$(eval $(call ci_gate,$(level))))

# the tile, and the top that TOP names
ci-floorplan: tile-place top-place
	$(PYTHON) scripts/check_floorplan.py --level sgm_tile --def $(BUILD)/sgm_tile/place/place.def \
	  --config flow/sgm_tile/config.tcl --netlist $(BUILD)/sgm_tile/synth/synth.v \
	  --lef $(TECH_LEF) $(CELL_LEFS) --limits $(call limits,sgm_tile)
	$(PYTHON) scripts/check_floorplan.py --level $(TOP) --def $(BUILD)/$(TOP)/place/place.def \
	  --config flow/$(call flow_dir,$(TOP))/config.tcl --netlist $(BUILD)/$(TOP)/synth/synth.v \
	  --lef $(TECH_LEF) $(CELL_LEFS) $(MACRO_LEFS_$(TOP)) --limits $(call limits,$(TOP))
.PHONY: ci-floorplan

SIGNOFF := signoff
comma := ,
SIGNOFF_CORES := 12
# sign-off runs of both grades, each under its configuration's name
SIGNOFF_DIR := build/signoff

ci-model:
	$(PYTHON) -m pytest model -q

# The testbench, coverage and mutants judged by the sign-off command. The
# derivative's runs leave out the tile, which the released top's runs judge,
# and its mutants (about five minutes), which its sign-off in make signoff
# runs: the body's RTL is the released top's, whose mutants CI runs.
ci-bench:
	$(if $(TOP_SUFFIX),,$(SIGNOFF) run $(call config,sgm_tile) --only lock,design,bench,coverage,mutants -j $(SIGNOFF_CORES) --out $(SIGNOFF_DIR)/ci_sgm_tile$(GRADE_SUFFIX))
	$(SIGNOFF) run $(call config,$(TOP)) --only lock,design,bench,coverage$(if $(TOP_SUFFIX),,$(comma)mutants) -j $(SIGNOFF_CORES) --out $(SIGNOFF_DIR)/ci_$(TOP)$(GRADE_SUFFIX)

# constraints and taps of each placed level
ci-early: tile-place top-place
	$(if $(TOP_SUFFIX),,$(SIGNOFF) run $(call config,sgm_tile) --early $(BUILD)/sgm_tile/place/place.def --out $(SIGNOFF_DIR)/ci_early_sgm_tile$(GRADE_SUFFIX))
	$(SIGNOFF) run $(call config,$(TOP)) --early $(BUILD)/$(TOP)/place/place.def --out $(SIGNOFF_DIR)/ci_early_$(TOP)$(GRADE_SUFFIX)

# The 1.5 GHz grade is built to its final stage, held to the flow gates and
# its floorplan, and timed flat with its tile context; its sign-off, netlist
# simulations and proofs run in make signoff.
CI_STEPS := ci-model ci-bench sim bench-illegal ci-gate-sgm_tile ci-gate-sgm_top ci-early ci-floorplan tile-equiv top-equiv latency xcheck \
	tile-scan top-scan vt-share tile-spef flat-timing tile-context tile-context-fault \
	ci-gate-sgm_tile-1500 ci-gate-sgm_top-1500 ci-floorplan-1500 tile-spef-1500 flat-timing-1500 tile-context-1500 \
	vt-share-1500 top-scan-1500 top-unchanged-final

# $(call run_steps,NAME,STEPS)
# Every step runs, even after a failure, so that one run shows every miss.
# A step that fails is open, not failed, while runs/open_steps lists it under
# its own key (NAME_ and the step's name with underscores).
define run_steps
	@passed=0; failed=0; open=0; failures=""; for step in $(2); do \
	  echo "== $(1): $$step"; start=$$(date +%s); \
	  key=$(1)_$$(echo $$step | tr - _); \
	  if $(MAKE) --no-print-directory $$step; then passed=$$((passed + 1)); \
	    echo "== $(1): $$step passed in $$(( $$(date +%s) - start )) s"; \
	    if grep -q "^$$key " runs/open_steps; then echo "== $(1): $$step passes, so its row $$key in runs/open_steps can go"; fi; \
	  elif grep -q "^$$key " runs/open_steps; then open=$$((open + 1)); \
	    echo "== $(1): $$step open: $$(grep "^$$key " runs/open_steps | cut -d' ' -f2-)"; \
	  else failed=$$((failed + 1)); failures="$$failures $$step"; echo "== $(1): $$step FAILED"; fi; \
	done; \
	echo "$(1): $$open open steps listed in runs/open_steps"; \
	echo "$(1): $$passed passed, $$failed failed$${failures:+:$$failures}"; test $$failed -eq 0
endef

ci:
	$(call run_steps,ci,$(CI_STEPS) $(CI_STEPS_2K))
.PHONY: ci ci-model ci-bench ci-early

# The derivative runs in CI through synthesis, its testbench and its placed
# floorplan, after the released top's steps.
CI_STEPS_2K := ci-bench-2k sim-2k top-synth-2k ci-floorplan-2k ci-early-2k derived-benches derived-constraints

# the derivative's benches, which must be the locked benches with the top's
# name and ID alone changed
derived-benches:
	$(PYTHON) scripts/derive_benches.py --check
.PHONY: derived-benches

# The derivative's constraints repeat the top's but for their head and the
# period check, which the comparison maps back; the fault adds a line.
DERIVED_SDC_MAP := -e 's/sgm_top_2k\.sdc: unknown mode/sgm_top.sdc: unknown mode/' \
	-e 's/ne "714"} {$$/ni {714 666}} {/' \
	-e 's/sgm_top_2k\.sdc: the derivative runs at 714 ps (CORE_PERIOD_PS)/sgm_top.sdc: CORE_PERIOD_PS must be 714 or 666/'
derived_sdc = tail -n +6 $(1) | sed $(DERIVED_SDC_MAP) | diff - constraints/sgm_top.sdc

derived-constraints:
	$(call derived_sdc,constraints/sgm_top_2k.sdc)

derived-constraints-fault:
	@mkdir -p $(BUILD)/checks/faults
	{ cat constraints/sgm_top_2k.sdc; echo 'set_max_delay 100 -from [get_ports in_valid]'; } > $(BUILD)/checks/faults/sgm_top_2k.sdc
	! $(call derived_sdc,$(BUILD)/checks/faults/sgm_top_2k.sdc) > $(BUILD)/checks/faults/derived_constraints.txt
	grep -q '^< set_max_delay 100' $(BUILD)/checks/faults/derived_constraints.txt
	@echo "the constraints comparison failed on the added line, as it must"
.PHONY: derived-constraints derived-constraints-fault

# sign-off
# Every level is built to GDS, the sign-off command runs on each in full, and
# the project's own checks follow: flat timing, netlist simulations, scan,
# equivalence, the SLVT share, the floorplan and the IR drop of both levels,
# and the hand-off views are built and read back.
# --record writes the runs' figures to runs/signoff.csv, which later runs compare
SIGNOFF_FLAGS ?=

signoff-sgm_tile: tile
	$(SIGNOFF) run $(call config,sgm_tile) -j $(SIGNOFF_CORES) $(SIGNOFF_FLAGS) --out $(SIGNOFF_DIR)/sgm_tile$(GRADE_SUFFIX)

# the top that TOP names (sgm_top_2k under its own configuration)
signoff-sgm_top: top tile
	$(SIGNOFF) run $(call config,$(TOP)) -j $(SIGNOFF_CORES) $(SIGNOFF_FLAGS) --out $(SIGNOFF_DIR)/$(TOP)$(GRADE_SUFFIX)

# the changed top, under its own configuration (sgm_top_eco, sgm_top_1500_eco)
signoff-sgm_top_eco: eco tile
	$(SIGNOFF) run signoff/sgm_top$(GRADE_SUFFIX)_eco.toml -j $(SIGNOFF_CORES) $(SIGNOFF_FLAGS) \
	  --out $(SIGNOFF_DIR)/sgm_top$(GRADE_SUFFIX)_eco

vt-share:
	@mkdir -p $(CHECK_DIR)
	$(PYTHON) scripts/vt_share.py $(TOP_BUILD)/final/$(TOP).v --block sgm_tile=$(BUILD)/sgm_tile/final/sgm_tile.v \
	  --report $(CHECK_DIR)/vt_share.rpt

# the same count on a tile netlist whose LVT cells are all made SLVT
VT_FAULT_DIR = $(BUILD)/checks$(TOP_SUBDIR)/faults
vt-share-fault:
	@mkdir -p $(VT_FAULT_DIR)
	sed 's/_ASAP7_75t_L /_ASAP7_75t_SL /' $(BUILD)/sgm_tile/final/sgm_tile.v > $(VT_FAULT_DIR)/sgm_tile_slvt.v
	! $(PYTHON) scripts/vt_share.py $(BUILD)/$(TOP)/final/$(TOP).v \
	  --block sgm_tile=$(VT_FAULT_DIR)/sgm_tile_slvt.v > $(VT_FAULT_DIR)/vt_share.txt
	grep -q 'whole design: SLVT share .*: fail' $(VT_FAULT_DIR)/vt_share.txt
	@echo "SLVT share failed on the tile made SLVT, as it must"

ir-sum:
	@mkdir -p $(CHECK_DIR)
	$(PYTHON) scripts/ir_sum.py $(SIGNOFF_DIR)/sgm_tile$(GRADE_SUFFIX)/report.json \
	  $(SIGNOFF_DIR)/$(TOP)$(GRADE_SUFFIX)$(CHANGE_SUFFIX)/report.json --out $(CHECK_DIR)/ir_sum.rpt

# Short excerpts of both levels' reports in this grade, committed under
# runs/signoff, the hand-off checks among them. The derivative's carry its
# suffix (flat_timing_2k.txt, sgm_top_2k.txt) and add each SRAM's leaf buffer
# and lead (sram_leaves_2k.txt), and the tile's are the released top's.
# Release 1.2's changed tops keep theirs in runs/signoff/release_1_2.
EXCERPT = runs/signoff/$(1)$(TOP_SUFFIX)$(CHANGE_SUFFIX)$(GRADE_SUFFIX).txt
# the make target that wrote a report, as a twin
EXCERPT_TARGET = $(1)$(if $(TOP_SUFFIX),-2k)$(if $(CHANGE),-$(CHANGE))$(if $(GRADE_SUFFIX),-$(GRADE))
# with CHANGE=eco, the changed top's sign-off and checks (the tile is the base's)
signoff-excerpts:
	@mkdir -p runs/signoff
	$(if $(CHANGE)$(TOP_SUFFIX),,$(PYTHON) scripts/signoff_excerpt.py $(SIGNOFF_DIR)/sgm_tile$(GRADE_SUFFIX)/report.json -o $(call EXCERPT,sgm_tile))
	$(PYTHON) scripts/signoff_excerpt.py $(SIGNOFF_DIR)/$(TOP)$(GRADE_SUFFIX)$(CHANGE_SUFFIX)/report.json -o $(call EXCERPT,sgm_top)
	{ echo "# written by scripts/flat_timing.py (make $(call EXCERPT_TARGET,flat-timing)); copied by make signoff-excerpts"; \
	  cat $(CHECK_DIR)/flat/flat_timing.rpt; } > $(call EXCERPT,flat_timing)
	{ echo "# written by scripts/tile_context.py (make $(call EXCERPT_TARGET,tile-context)); copied by make signoff-excerpts"; \
	  grep -v '^MISS' $(CHECK_DIR)/context/tile_context.rpt; } > $(call EXCERPT,tile_context)
	{ echo "# written by scripts/ir_sum.py (make $(call EXCERPT_TARGET,ir-sum)); copied by make signoff-excerpts"; \
	  cat $(CHECK_DIR)/ir_sum.rpt; } > $(call EXCERPT,ir_sum)
	{ echo "# written by scripts/vt_share.py (make $(call EXCERPT_TARGET,vt-share)); copied by make signoff-excerpts"; \
	  cat $(CHECK_DIR)/vt_share.rpt; } > $(call EXCERPT,vt_share)
	$(if $(TOP_SUFFIX),{ echo "# written by scripts/sram_leaves.py from the layout's tree-stage and trim reports; copied by make signoff-excerpts"; \
	  $(PYTHON) scripts/sram_leaves.py $(TOP_BUILD)/cts/sram_aim.rpt $(TOP_BUILD)/eco/sram_trim.rpt; } > $(call EXCERPT,sram_leaves))
	for level in $(if $(CHANGE)$(TOP_SUFFIX),,sgm_tile) $(TOP); do \
	  { echo "# written by scripts/handoff_check.py (make $(call EXCERPT_TARGET,handoff-check)); copied by make signoff-excerpts"; \
	    cat $(HANDOFF_CHECK_DIR)/$${level}/handoff_check.rpt; } > runs/signoff/handoff_check_$${level}$(CHANGE_SUFFIX)$(GRADE_SUFFIX).txt || exit 1; \
	done
	for pair in latency:latency xcheck:xcheck $(if $(CHANGE)$(TOP_SUFFIX),,scan_sgm_tile:tile-scan) scan_sgm_top:top-scan; do \
	  { echo "# written by scripts/netlist_sim.py (make $(call EXCERPT_TARGET,$${pair#*:})); copied by make signoff-excerpts"; \
	    grep -v '^simulator:' $(CHECK_DIR)/$(if $(TOP_SUFFIX),$$(echo $${pair%:*} | sed 's/^scan_sgm_top$$/scan_$(TOP)/'),$${pair%:*}).txt; } > runs/signoff/$${pair%:*}$(TOP_SUFFIX)$(CHANGE_SUFFIX)$(GRADE_SUFFIX).txt || exit 1; \
	done

SIGNOFF_STEPS := all signoff-sgm_tile signoff-sgm_top ir-sum flat-timing tile-context latency xcheck tile-scan top-scan \
	tile-equiv top-equiv vt-share ci-floorplan ci-gate-sgm_tile ci-gate-sgm_top check-faults vt-share-fault \
	flat-timing-fault tile-context-fault bench-illegal handoff handoff-check handoff-check-fault

# The derivative sgm_top_2k, after both grades of the released top: its own
# build and sign-off, every check of the top level on it (the -2k twins),
# its hand-off, and its benches against the locked ones they are made from.
# Its tile is the released top's, which the steps above check.
SIGNOFF_STEPS_2K := top-2k signoff-sgm_top-2k ir-sum-2k flat-timing-2k tile-context-2k latency-2k xcheck-2k top-scan-2k \
	top-equiv-2k vt-share-2k ci-floorplan-2k ci-gate-sgm_top_2k check-faults-2k vt-share-fault-2k flat-timing-fault-2k \
	tile-context-fault-2k handoff-2k handoff-check-2k handoff-check-fault-2k derived-benches derived-constraints \
	derived-constraints-fault

# A metal-only change on each grade's routed top (the kit of release 1.2):
# the patched copy and its own checks, the changed top's sign-off, and every
# check of the top level again on the changed top (the -eco twins).
ECO_STEPS := eco-source-fault eco-designs eco-designs-fault eco-model eco-sim eco ci-gate-sgm_top_eco \
	signoff-sgm_top_eco $(addsuffix -eco,ir-sum flat-timing tile-context latency xcheck top-scan top-equiv top-equiv-open \
	top-equiv-open-fault vt-share \
	check-faults vt-share-fault flat-timing-fault tile-context-fault handoff handoff-check handoff-check-fault) \
	change-views change-views-fault

# the steps of one grade, and of both (the 1.4 GHz grade first)
signoff-grade:
	$(call run_steps,signoff$(GRADE_SUFFIX),$(SIGNOFF_STEPS))

signoff:
	$(call run_steps,signoff,$(SIGNOFF_STEPS) $(addsuffix -1500,$(SIGNOFF_STEPS)) grade-views \
	  tile-unchanged tile-unchanged-fault top-unchanged top-unchanged-fault $(SIGNOFF_STEPS_2K))

# A later change made by metal alone on a routed top runs these steps
# (make signoff-change ECO_PATCH=...), once it has its own patch, design
# descriptions and sign-off configurations; see eco/README.rst.
signoff-change:
	$(call run_steps,signoff_change$(GRADE_SUFFIX),$(ECO_STEPS))

# what differs between the two grades' hand-off abstracts and models
grade-views:
	@for level in sgm_tile sgm_top; do \
	  $(PYTHON) scripts/grade_views.py --level $$level \
	    --lef $(BUILD_1400)/handoff/$$level/$$level.lef $(BUILD_1500)/handoff/$$level/$$level.lef \
	    --lib $(BUILD_1400)/handoff/$$level/$${level}_ss.lib $(BUILD_1500)/handoff/$$level/$${level}_ss.lib \
	    --out $(BUILD_1500)/checks/grade_views_$$level.rpt || exit 1; \
	done

# The changed top's abstract and models against the base top's of the same
# grade: outline, pins and model pins must be equal. The fault moves one pin
# of a copy of the changed abstract.
CHANGE_VIEWS = $(PYTHON) scripts/grade_views.py --level sgm_top --names base change --require-equal \
	--lib $(BUILD)/handoff/sgm_top/sgm_top_ss.lib $(BUILD)/handoff/eco/sgm_top/sgm_top_ss.lib
change-views:
	$(CHANGE_VIEWS) --lef $(BUILD)/handoff/sgm_top/sgm_top.lef $(BUILD)/handoff/eco/sgm_top/sgm_top.lef \
	  --out $(BUILD)/checks/eco/change_views.rpt

change-views-fault:
	@mkdir -p $(BUILD)/checks/faults
	awk '/^ *PIN apb_clk *$$/ { pin = 1 } pin && /^ *RECT/ { sub(/RECT +[0-9.]+/, "RECT 1.000"); pin = 0 } { print }' \
	  $(BUILD)/handoff/eco/sgm_top/sgm_top.lef > $(BUILD)/checks/faults/change_views.lef
	! cmp -s $(BUILD)/checks/faults/change_views.lef $(BUILD)/handoff/eco/sgm_top/sgm_top.lef
	! $(CHANGE_VIEWS) --lef $(BUILD)/handoff/sgm_top/sgm_top.lef $(BUILD)/checks/faults/change_views.lef \
	  --out $(BUILD)/checks/faults/change_views.rpt
	grep -q 'footprint and pins: differ' $(BUILD)/checks/faults/change_views.rpt
.PHONY: change-views change-views-fault

# the routed tops' pictures for the documents, 1,000 pixels wide in 64 colours
doc-pictures:
	@mkdir -p doc/images
	convert $(BUILD_1400)/sgm_top/final/final.png -resize '1000x>' -colors 64 doc/images/sgm_top.png
	convert $(BUILD_1500)/sgm_top/final/final.png -resize '1000x>' -colors 64 doc/images/sgm_top_1500.png
	convert $(BUILD_1400)/sgm_top_2k/final/final.png -resize '1000x>' -colors 64 doc/images/sgm_top_2k.png
.PHONY: doc-pictures

# The record check compares each run with runs/signoff.csv. After a change
# that moves the figures, this renews the file, which is committed with the
# run's record.
signoff-record:
	$(MAKE) signoff SIGNOFF_FLAGS=--record
.PHONY: signoff signoff-grade signoff-change grade-views signoff-record signoff-sgm_tile signoff-sgm_top signoff-sgm_top_eco vt-share vt-share-fault ir-sum signoff-excerpts
include flow/handoff.mk
