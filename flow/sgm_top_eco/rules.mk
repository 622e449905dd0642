# sgm_top_eco: the change of release 1.2, made on the routed base top
# The patched RTL is synthesized with the spare cells' kinds alone, the
# logical patch against the base's synthesized netlist goes onto the spares
# of the routed base, and only the changed nets are routed.
ECO_BUILD = $(BUILD)/sgm_top_eco
RTL_sgm_top_eco = $(patsubst rtl/%,$(ECO_SRC)/rtl/%,$(RTL_sgm_top))
SPARE_KINDS := SDFHx1_ASAP7_75t_L DFFHQNx1_ASAP7_75t_L DFFHQNx2_ASAP7_75t_L DFFHQNx3_ASAP7_75t_L ICGx1_ASAP7_75t_L \
	TIELOx1_ASAP7_75t_L TIEHIx1_ASAP7_75t_L AND2x2_ASAP7_75t_L AO22x1_ASAP7_75t_L NAND2x1_ASAP7_75t_L NOR2x1_ASAP7_75t_L \
	INVx2_ASAP7_75t_L BUFx2_ASAP7_75t_L BUFx8_ASAP7_75t_L AOI22x1_ASAP7_75t_L OAI22x1_ASAP7_75t_L XOR2x1_ASAP7_75t_L
SPARE_DONT_USE = $(shell $(PYTHON) scripts/spare_dont_use.py --lef $(CELL_LEFS) --keep $(SPARE_KINDS))
ECO_FLOW = flow/sgm_top_eco/config.tcl flow/sgm_top/config.tcl $(wildcard flow/sgm_top/grade_$(GRADE).tcl) \
	flow/sgm_top/pins_placed.tcl $(FLOW_COMMON) constraints/sgm_top.sdc $(wildcard tools/eco/*.tcl)
$(ECO_BUILD)/%: export MACRO_LEFS = $(MACRO_LEFS_sgm_top)
eco_env = $(call layout_env,sgm_top) RESULT_DIR=$(ECO_BUILD) HOOK_DIR=tools/eco TILE_SCAN_REPORT=$(TILE_CHAIN_REPORT)

# synthesis of the patched RTL
$(ECO_BUILD)/synth/inputs.sha: FORCE | eco-source
	@$(call stamp,$(RTL_sgm_top_eco) constraints/sgm_top.sdc $(SYNTH_SCRIPT) $(MACRO_LIBS_sgm_top) scripts/spare_dont_use.py,$(SS_LIBS) $(SPARE_KINDS) $(SYNTH_THREADS) grade=$(GRADE) period=$(CORE_PERIOD_PS))

$(ECO_BUILD)/synth/synth.v: $(ECO_BUILD)/synth/inputs.sha
	@echo "== sgm_top_eco: synthesis of the patched RTL"
	@SYNTH_TOP=sgm_top SYNTH_OUT=$(@D) SYNTH_RTL="$(RTL_sgm_top_eco)" SYNTH_LIBS="$(SS_LIBS)" \
	SYNTH_MACRO_LIBS="$(MACRO_LIBS_sgm_top)" SYNTH_MACRO_LEFS="$(MACRO_LEFS_sgm_top)" \
	SYNTH_SDC=constraints/sgm_top.sdc SYNTH_THREADS=$(SYNTH_THREADS) SYNTH_DONT_USE="$(SPARE_DONT_USE)" \
	$(run_synth) 2>&1 | tee $(@D)/synth.log

# the logical patch
$(ECO_BUILD)/patch/inputs.sha: FORCE | $(ECO_BUILD)/synth/synth.v $(BUILD)/sgm_top/synth/synth.v
	@$(call stamp,flow/sgm_top_eco/patch.tcl $(ECO_FLOW) $(ECO_BUILD)/synth/synth.v $(BUILD)/sgm_top/synth/synth.v $(TOP_TILE_FILES),$(LAYOUT_SETTINGS) $(SPARE_KINDS))

$(ECO_BUILD)/patch/patch.txt: $(ECO_BUILD)/patch/inputs.sha
	@echo "== sgm_top_eco: logical patch"
	@$(eco_env) BASE_NETLIST=$(BUILD)/sgm_top/synth/synth.v CHANGE_NETLIST=$(ECO_BUILD)/synth/synth.v \
	  SPARE_DONT_USE="$(SPARE_DONT_USE)" $(call run_pnr,flow/sgm_top_eco/patch.tcl) 2>&1 | tee $(@D)/patch.log

# the patch on the spares of the routed base
$(ECO_BUILD)/apply/inputs.sha: FORCE | $(ECO_BUILD)/patch/patch.txt $(BUILD)/sgm_top/final/final.odb
	@$(call stamp,flow/sgm_top_eco/apply.tcl flow/sgm_top_eco/paths.tcl scripts/net_match.py $(ECO_FLOW) \
	  $(ECO_BUILD)/patch/patch.txt $(BUILD)/sgm_top/final/final.odb $(BUILD)/sgm_top/final/sgm_top.spef \
	  $(BUILD)/sgm_top/final/sgm_top.v $(BUILD)/sgm_top/synth/synth.v $(TOP_TILE_FILES),$(LAYOUT_SETTINGS))

$(ECO_BUILD)/apply/apply.odb: $(ECO_BUILD)/apply/inputs.sha
	@echo "== sgm_top_eco: patch on the spares"
	@awk '$$1 == "net" && $$3 == "base" || $$1 == "context" { print $$2 }' $(ECO_BUILD)/patch/patch.txt \
	  | tr -d '{}' | sort -u > $(@D)/named_nets.txt
	$(PYTHON) scripts/net_match.py --lib $(SS_LIBS) $(MACRO_SS_LIBS_sgm_top) --synth $(BUILD)/sgm_top/synth/synth.v \
	  --routed $(BUILD)/sgm_top/final/sgm_top.v --nets $(@D)/named_nets.txt -o $(@D)/net_match.txt
	@$(eco_env) BASE_DB=$(BUILD)/sgm_top/final/final.odb BASE_SPEF=$(BUILD)/sgm_top/final/sgm_top.spef \
	  PATCH_FILE=$(ECO_BUILD)/patch/patch.txt NET_MATCH=$(@D)/net_match.txt \
	  $(call run_pnr,flow/sgm_top_eco/apply.tcl) 2>&1 | tee $(@D)/apply.log

# the changed nets alone, spliced into the base's wiring
$(ECO_BUILD)/route/inputs.sha: FORCE | $(ECO_BUILD)/apply/apply.odb
	@$(call stamp,flow/sgm_top_eco/route.tcl scripts/def_splice.py $(ECO_FLOW) $(ECO_BUILD)/apply/apply.odb,$(LAYOUT_SETTINGS))

# Where the router leaves violations, the held nets beside them are routed
# again with the changed ones, for at most ECO_ROUTE_ROUNDS rounds.
ECO_ROUTE_ROUNDS := 3

$(ECO_BUILD)/route/sgm_top.def: $(ECO_BUILD)/route/inputs.sha
	@echo "== sgm_top_eco: routing of the changed nets"
	@rm -f $(@D)/released_nets.txt
	@for round in $$(seq $(ECO_ROUTE_ROUNDS)); do \
	  $(eco_env) $(call run_pnr,flow/sgm_top_eco/route.tcl) > $(@D)/route_$$round.log 2>&1 && break; \
	  tail -3 $(@D)/route_$$round.log; \
	  [ $$round -lt $(ECO_ROUTE_ROUNDS) ] && [ -s $(@D)/nearby_nets.txt ] || exit 1; \
	  cat $(@D)/nearby_nets.txt >> $(@D)/released_nets.txt; rm $(@D)/nearby_nets.txt; \
	done
	@touch $(@D)/released_nets.txt
	cat $(ECO_BUILD)/apply/changed_nets.txt $(@D)/released_nets.txt > $(@D)/routed_nets.txt
	$(PYTHON) scripts/def_splice.py $(ECO_BUILD)/apply/apply.def $(@D)/routed.def $(@D)/routed_nets.txt -o $@.tmp
	mv $@.tmp $@

$(ECO_BUILD)/final/inputs.sha: FORCE | $(ECO_BUILD)/route/sgm_top.def
	@$(call stamp,flow/sgm_top_eco/final.tcl flow/sgm_top_eco/paths.tcl $(ECO_FLOW) $(ECO_BUILD)/route/sgm_top.def \
	  $(ECO_BUILD)/patch/patch.txt $(TILE_CHAIN_REPORT) $(TOP_TILE_FILES),$(LAYOUT_SETTINGS))

$(ECO_BUILD)/final/final.odb: $(ECO_BUILD)/final/inputs.sha
	@echo "== sgm_top_eco: final"
	@$(eco_env) PATCH_FILE=$(ECO_BUILD)/patch/patch.txt $(call run_pnr,flow/sgm_top_eco/final.tcl) 2>&1 | tee $(@D)/final.log
	@$(call picture,$(@D)/sgm_top.def,$(@D)/final.png)

# every net but the changed ones keeps the base's wiring
$(ECO_BUILD)/final/wiring.rpt: $(ECO_BUILD)/final/final.odb scripts/def_wire_diff.py
	$(PYTHON) scripts/def_wire_diff.py $(BUILD)/sgm_top/final/sgm_top.def $(ECO_BUILD)/final/sgm_top.def \
	  --allowed $(ECO_BUILD)/apply/changed_nets.txt --released $(ECO_BUILD)/route/released_nets.txt --report $@.tmp
	mv $@.tmp $@

$(ECO_BUILD)/final/gds.sha: FORCE | $(ECO_BUILD)/final/final.odb
	@$(call stamp,scripts/def2gds.py $(ECO_BUILD)/final/sgm_top.def $(MACRO_GDS_sgm_top),$(GDS_EMPTY_sgm_top) $(CELL_GDS) $(KLAYOUT_TECH) $(TECH_LEF) $(CELL_LEFS) $(MACRO_LEFS_sgm_top))

$(ECO_BUILD)/final/sgm_top.gds: $(ECO_BUILD)/final/gds.sha
	@echo "== sgm_top_eco: GDS"
	$(PYTHON) scripts/def2gds.py --tech $(KLAYOUT_TECH) --top sgm_top \
	  $(addprefix --lef ,$(TECH_LEF) $(CELL_LEFS) $(MACRO_LEFS_sgm_top)) \
	  $(addprefix --gds ,$(CELL_GDS) $(MACRO_GDS_sgm_top)) $(addprefix --allow-empty ,$(GDS_EMPTY_sgm_top)) \
	  $(ECO_BUILD)/final/sgm_top.def $@ 2>&1 | tee $(ECO_BUILD)/final/gds.log

eco-synth: $(ECO_BUILD)/synth/synth.v
eco-patch: $(ECO_BUILD)/patch/patch.txt
eco-apply: $(ECO_BUILD)/apply/apply.odb
eco-route: $(ECO_BUILD)/route/sgm_top.def
eco-final: $(ECO_BUILD)/final/final.odb $(ECO_BUILD)/final/wiring.rpt
eco-gds: $(ECO_BUILD)/final/sgm_top.gds
eco: eco-final eco-gds
.PHONY: eco-synth eco-patch eco-apply eco-route eco-final eco-gds eco

# the flow gate on the changed top, as on the levels of the base
ci-gate-sgm_top_eco: eco-final
	@mkdir -p $(CI_DIR)/sgm_top_eco
	@$(eco_env) GATE_STAGE=final GATE_REPORT=$(CI_DIR)/sgm_top_eco/gate.rpt \
	  $(call run_pnr,scripts/flow_gate.tcl) > $(CI_DIR)/sgm_top_eco/gate.log 2>&1 \
	  || { tail -20 $(CI_DIR)/sgm_top_eco/gate.log; exit 1; }
	@$(PYTHON) scripts/check_flow.py --level sgm_top_eco --stage final --report $(CI_DIR)/sgm_top_eco/gate.rpt \
	  --log $(CI_DIR)/sgm_top_eco/gate.log --check-setup $(CI_DIR)/sgm_top_eco/check_setup.rpt \
	  --bounded $(CI_DIR)/sgm_top_eco/bounded.rpt --drc $(ECO_BUILD)/route/drc.rpt
.PHONY: ci-gate-sgm_top_eco
