# hand-off views for chip integration

# The derivative's hand-off (build/handoff/2k) holds the tile's views beside
# its own, so that it is complete without the released top's.
HANDOFF_DIR := $(BUILD)/handoff$(if $(CHANGE),/$(CHANGE))$(TOP_SUBDIR)
# the final layout that each level hands off: the top that TOP names, or the
# changed top's with CHANGE=eco, whose tile is the base's
FINAL_DIR_sgm_tile := $(BUILD)/sgm_tile/final
FINAL_DIR_$(TOP) := $(TOP_BUILD)/final
HANDOFF_LEVELS := sgm_tile $(TOP)
HANDOFF_MODES := func shift
HANDOFF_CORNERS := slow fast typical
MACRO_TT_LIBS_$(TOP) := $(TOP_TILE_VIEWS)/sgm_tile_tt.lib $(SRAM_LIB)
HANDOFF_MACRO_GDS_$(TOP) := $(HANDOFF_DIR)/sgm_tile/sgm_tile.gds

# Each level's final layout is built first, and the tile's before the top.
# Each session reads the final database through a link in a work folder of its
# own, so that the views land there and not beside the layout.
handoff_work = $(HANDOFF_DIR)/work/$(1)
handoff_env = $(call layout_env,$(1)) RESULT_DIR=$(call handoff_work,$(1)) \
	MACRO_TT_LIBS="$(MACRO_TT_LIBS_$(1))"
handoff_link = mkdir -p $(call handoff_work,$(1))/final && \
	for file in final.odb $(1).spef; do \
	  link=$(call handoff_work,$(1))/final/$$file; \
	  [ -L $$link ] || ln -sn $(abspath $(FINAL_DIR_$(1)))/$$file $$link || [ -L $$link ] || exit 1; \
	done

# views, layout and constraints of one level; a level laid out by another's
# scripts (FLOW_DIR_<level>) writes its views with them and its own settings
define handoff_rules
HANDOFF_FILES_$(1) := $(addprefix $(HANDOFF_DIR)/$(1)/$(1),.gds .lef _ss.lib _ff.lib _tt.lib .v .spef \
	$(foreach mode,$(HANDOFF_MODES),_$(mode).sdc))

$(HANDOFF_DIR)/$(1)/views.sha: FORCE
	@$$(call stamp,flow/$(call flow_dir,$(1))/views.tcl flow/$(call flow_dir,$(1))/config.tcl$(if $(FLOW_DIR_$(1)), flow/$(1)/config.tcl) $$(FLOW_COMMON) constraints/$(1).sdc \
	  $(FINAL_DIR_$(1))/final.odb $(FINAL_DIR_$(1))/$(1).spef $$(MACRO_SS_LIBS_$(1)) $$(MACRO_FF_LIBS_$(1)) \
	  $$(MACRO_TT_LIBS_$(1)),$$(LAYOUT_SETTINGS) $$(TT_LIBS) $(HANDOFF_CORNERS))

$(addprefix $(HANDOFF_DIR)/$(1)/$(1),.lef _ss.lib _ff.lib _tt.lib) &: $(HANDOFF_DIR)/$(1)/views.sha
	@echo "== $(1): hand-off views"
	@$$(call handoff_link,$(1))
	@for corner in $(HANDOFF_CORNERS); do \
	  $$(call handoff_env,$(1)) VIEW_CORNER=$$$$corner $$(call run_pnr,flow/$(call flow_dir,$(1))/views.tcl) \
	    > $(HANDOFF_DIR)/$(1)/views_$$$$corner.log 2>&1 || { tail -20 $(HANDOFF_DIR)/$(1)/views_$$$$corner.log; exit 1; }; \
	done
	cp $(call handoff_work,$(1))/views/$(1).lef $(call handoff_work,$(1))/views/$(1)_ss.lib \
	  $(call handoff_work,$(1))/views/$(1)_ff.lib $(call handoff_work,$(1))/views/$(1)_tt.lib $(HANDOFF_DIR)/$(1)/

# The constraints are read in a session with the final layout and its
# parasitics, so that the timer resolves every procedure and variable.
$(HANDOFF_DIR)/$(1)/sdc.sha: FORCE
	@$$(call stamp,scripts/handoff_sdc.tcl $$(FLOW_COMMON) constraints/$(1).sdc $(FINAL_DIR_$(1))/final.odb \
	  $(FINAL_DIR_$(1))/$(1).spef $$(MACRO_SS_LIBS_$(1)) $$(MACRO_FF_LIBS_$(1)),$$(LAYOUT_SETTINGS) $(HANDOFF_MODES))

$(foreach mode,$(HANDOFF_MODES),$(HANDOFF_DIR)/$(1)/$(1)_$(mode).sdc) &: $(HANDOFF_DIR)/$(1)/sdc.sha
	@echo "== $(1): hand-off constraints"
	@$$(call handoff_link,$(1))
	@for mode in $(HANDOFF_MODES); do \
	  $$(call handoff_env,$(1)) SIGNOFF_MODE=$$$$mode HANDOFF_SDC=$(HANDOFF_DIR)/$(1)/$(1)_$$$$mode.sdc \
	    $$(call run_pnr,scripts/handoff_sdc.tcl) > $(HANDOFF_DIR)/$(1)/sdc_$$$$mode.log 2>&1 \
	    || { tail -20 $(HANDOFF_DIR)/$(1)/sdc_$$$$mode.log; exit 1; }; \
	done

# netlist and parasitics as the final stage wrote them
$(HANDOFF_DIR)/$(1)/layout.sha: FORCE
	@$$(call stamp,$(FINAL_DIR_$(1))/$(1).v $(FINAL_DIR_$(1))/$(1).spef,)

$(addprefix $(HANDOFF_DIR)/$(1)/$(1),.v .spef) &: $(HANDOFF_DIR)/$(1)/layout.sha
	@echo "== $(1): hand-off netlist and parasitics"
	cp $(FINAL_DIR_$(1))/$(1).v $(FINAL_DIR_$(1))/$(1).spef $(HANDOFF_DIR)/$(1)/

# The GDS is streamed again from the final DEF, with the hand-off's own tile
# inside the top, so that it cannot lag behind the layout that the other
# views were written from.
$(HANDOFF_DIR)/$(1)/gds.sha: FORCE
	@$$(call stamp,scripts/def2gds.py $(FINAL_DIR_$(1))/$(1).def $$(HANDOFF_MACRO_GDS_$(1)),$$(GDS_EMPTY_$(1)) \
	  $$(CELL_GDS) $$(KLAYOUT_TECH) $$(TECH_LEF) $$(CELL_LEFS) $$(MACRO_LEFS_$(1)))

$(HANDOFF_DIR)/$(1)/$(1).gds: $(HANDOFF_DIR)/$(1)/gds.sha
	@echo "== $(1): hand-off GDS"
	$$(PYTHON) scripts/def2gds.py --tech $$(KLAYOUT_TECH) --top $(1) \
	  $$(addprefix --lef ,$$(TECH_LEF) $$(CELL_LEFS) $$(MACRO_LEFS_$(1))) \
	  $$(addprefix --gds ,$$(CELL_GDS) $$(HANDOFF_MACRO_GDS_$(1))) $$(addprefix --allow-empty ,$$(GDS_EMPTY_$(1))) \
	  $(FINAL_DIR_$(1))/$(1).def $$@ > $(HANDOFF_DIR)/$(1)/gds.log 2>&1 || { cat $(HANDOFF_DIR)/$(1)/gds.log; exit 1; }

# The manifest is written on every run, because it also says whether the
# working tree still matches what each file came from.
$(HANDOFF_DIR)/$(1)/MANIFEST.txt: $$(HANDOFF_FILES_$(1)) scripts/handoff_check.py FORCE
	$(PYTHON) scripts/handoff_check.py manifest --level $(1) --out $$@ \
	  $(foreach view,.gds:gds .lef:views _ss.lib:views _ff.lib:views _tt.lib:views .v:layout .spef:layout \
	    $(foreach mode,$(HANDOFF_MODES),_$(mode).sdc:sdc),$(HANDOFF_DIR)/$(1)/$(1)$(subst :,:$(HANDOFF_DIR)/$(1)/,$(view)).sha)

handoff-$(1): $(HANDOFF_DIR)/$(1)/MANIFEST.txt
.PHONY: handoff-$(1)
endef
$(foreach level,$(HANDOFF_LEVELS),$(eval $(call handoff_rules,$(level))))
$(addprefix $(HANDOFF_DIR)/sgm_tile/,views.sha sdc.sha layout.sha gds.sha): | tile
$(addprefix $(HANDOFF_DIR)/$(TOP)/,views.sha sdc.sha layout.sha gds.sha): | tile top $(if $(CHANGE),eco)
$(HANDOFF_DIR)/$(TOP)/gds.sha: $(HANDOFF_MACRO_GDS_$(TOP))

handoff: $(foreach level,$(HANDOFF_LEVELS),handoff-$(level))
.PHONY: handoff

# each view read back against the final netlist, and the model's port arcs
# against the routed layout at SS and FF
HANDOFF_CHECK_DIR := $(HANDOFF_DIR)/check
HANDOFF_SAME_sgm_tile := $(foreach view,.lef _ss.lib _ff.lib _tt.lib,\
	--same-as $(HANDOFF_DIR)/sgm_tile/sgm_tile$(view)=$(TOP_TILE_VIEWS)/sgm_tile$(view))

# $(call handoff_check,LEVEL,HAND-OFF FOLDER,WORK FOLDER)
handoff_check = $(call handoff_env,$(1)) $(PYTHON) scripts/handoff_check.py check --level $(1) --dir $(2) \
	--work $(3) --def $(FINAL_DIR_$(1))/$(1).def $(HANDOFF_SAME_$(1)) \
	--read-session '$(call run_pnr,scripts/handoff_read.tcl)' --port-session '$(call run_pnr,scripts/handoff_ports.tcl)' \
	--sdc-session '$(call run_pnr,scripts/handoff_sdc.tcl)' --out $(3)/handoff_check.rpt > $(3)/handoff_check.log 2>&1

define handoff_check_rules
handoff-check-$(1): handoff-$(1)
	@echo "== $(1): hand-off check"
	@mkdir -p $(HANDOFF_CHECK_DIR)/$(1)
	@$$(call handoff_link,$(1))
	@$$(call handoff_check,$(1),$(HANDOFF_DIR)/$(1),$(HANDOFF_CHECK_DIR)/$(1)) \
	  || { cat $(HANDOFF_CHECK_DIR)/$(1)/handoff_check.log; exit 1; }
	@tail -1 $(HANDOFF_CHECK_DIR)/$(1)/handoff_check.rpt
.PHONY: handoff-check-$(1)
endef
$(foreach level,$(HANDOFF_LEVELS),$(eval $(call handoff_check_rules,$(level))))

handoff-check: $(foreach level,$(HANDOFF_LEVELS),handoff-check-$(level))
.PHONY: handoff-check

# Each fault is a copy of the top's hand-off folder with one view changed
# and the others linked, and the check must fail on that view: the abstract
# loses the pin apb_pready, the slow model stands in for the fast one under
# the fast one's name, or the func constraints name a port that is not there.
HANDOFF_FAULT_DIR := $(HANDOFF_CHECK_DIR)/fault

# $(call handoff_fault_copy,FAULT,VIEW TO REPLACE)
handoff_fault_copy = rm -rf $(HANDOFF_FAULT_DIR)/$(1) && mkdir -p $(HANDOFF_FAULT_DIR)/$(1)/views && \
	for file in $(notdir $(HANDOFF_FILES_$(TOP))) MANIFEST.txt; do \
	  ln -s $(abspath $(HANDOFF_DIR)/$(TOP))/$$file $(HANDOFF_FAULT_DIR)/$(1)/views/$$file || exit 1; \
	done && rm $(HANDOFF_FAULT_DIR)/$(1)/views/$(2)

handoff-check-fault-pin:
	@$(call handoff_link,$(TOP))
	$(call handoff_fault_copy,pin,$(TOP).lef)
	sed '/^  PIN apb_pready$$/,/^  END apb_pready$$/d' $(HANDOFF_DIR)/$(TOP)/$(TOP).lef > $(HANDOFF_FAULT_DIR)/pin/views/$(TOP).lef
	! grep -q 'PIN apb_pready' $(HANDOFF_FAULT_DIR)/pin/views/$(TOP).lef
	! $(call handoff_check,$(TOP),$(HANDOFF_FAULT_DIR)/pin/views,$(HANDOFF_FAULT_DIR)/pin)
	grep -q '^FAIL  LEF pins: .* lacks 1: apb_pready$$' $(HANDOFF_FAULT_DIR)/pin/handoff_check.rpt
	grep -q '^pass  Liberty pins $(TOP)_ss: ' $(HANDOFF_FAULT_DIR)/pin/handoff_check.rpt
	@echo "hand-off check failed on the abstract without apb_pready, as it must"

handoff-check-fault-corner:
	@$(call handoff_link,$(TOP))
	$(call handoff_fault_copy,corner,$(TOP)_ff.lib)
	sed 's/^library ($(TOP)_ss)/library ($(TOP)_ff)/' $(HANDOFF_DIR)/$(TOP)/$(TOP)_ss.lib \
	  > $(HANDOFF_FAULT_DIR)/corner/views/$(TOP)_ff.lib
	grep -q '^library ($(TOP)_ff)' $(HANDOFF_FAULT_DIR)/corner/views/$(TOP)_ff.lib
	! $(call handoff_check,$(TOP),$(HANDOFF_FAULT_DIR)/corner/views,$(HANDOFF_FAULT_DIR)/corner)
	grep -q '^FAIL  port arcs at FF: ' $(HANDOFF_FAULT_DIR)/corner/handoff_check.rpt
	grep -q '^pass  port arcs at SS: ' $(HANDOFF_FAULT_DIR)/corner/handoff_check.rpt
	@echo "hand-off check failed on the slow model in place of the fast one, as it must"

handoff-check-fault-constraints:
	@$(call handoff_link,$(TOP))
	$(call handoff_fault_copy,constraints,$(TOP)_func.sdc)
	sed 's/\[get_ports {in_valid}\]$$/[get_ports {in_valid_gone}]/' $(HANDOFF_DIR)/$(TOP)/$(TOP)_func.sdc \
	  > $(HANDOFF_FAULT_DIR)/constraints/views/$(TOP)_func.sdc
	grep -q 'in_valid_gone' $(HANDOFF_FAULT_DIR)/constraints/views/$(TOP)_func.sdc
	! $(call handoff_check,$(TOP),$(HANDOFF_FAULT_DIR)/constraints/views,$(HANDOFF_FAULT_DIR)/constraints)
	grep -q '^FAIL  constraints $(TOP)_func.sdc: ' $(HANDOFF_FAULT_DIR)/constraints/handoff_check.rpt
	@echo "hand-off check failed on the constraints that name a missing port, as it must"

handoff-check-fault: handoff-check-fault-pin handoff-check-fault-corner handoff-check-fault-constraints
.PHONY: handoff-check-fault handoff-check-fault-pin handoff-check-fault-corner handoff-check-fault-constraints
