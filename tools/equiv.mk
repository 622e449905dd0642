# equivalence of each level's last layout netlist with its RTL

EQUIV_THREADS := 4
EQUIV_BUDGET_S := 600

# last layout stage of each level
EQUIV_STAGE_sgm_tile := final
EQUIV_STAGE_sgm_top := final

EQUIV_CLOCKS_sgm_tile := clk
EQUIV_CLOCKS_sgm_top := clk apb_clk

# scan
# The proof holds scan_en low, and the scan outputs, which the RTL ties to 0,
# leave the reference and the netlist. The top's RTL ties the tiles' scan
# inputs to 0, so the netlist's copy does too. The tile's own proof shows its
# other outputs do not depend on scan_in while scan_en is low.
EQUIV_CONSTANTS := scan_en=0
EQUIV_SCAN_OUTPUTS := scan_out
EQUIV_TIES_sgm_top := sgm_tile/scan_in=0

# the derivative is proved as the top is, under its own name
EQUIV_STAGE_sgm_top_2k := $(EQUIV_STAGE_sgm_top)
EQUIV_CLOCKS_sgm_top_2k := $(EQUIV_CLOCKS_sgm_top)
EQUIV_TIES_sgm_top_2k := $(EQUIV_TIES_sgm_top)

# $(call equiv_netlist,LEVEL,FILE,FOLDER)
# EQUIV_NETLIST_<level> names a netlist to prove in place of the one written
# from the layout, for trying the check on a changed copy.
equiv_netlist = $(if $(EQUIV_NETLIST_$(1)),cp $(EQUIV_NETLIST_$(1)) $(2),\
  $(call layout_env,$(1)) NETLIST_ODB=$(3)/$(EQUIV_STAGE_$(1))/$(EQUIV_STAGE_$(1)).odb \
  NETLIST_OUT=$(2) $(call run_pnr,flow/common/write_netlist.tcl) > $(dir $(2))write_netlist.log 2>&1)

# $(call equiv_steps,LEVEL,FOLDER,RTL)
# FOLDER holds the level's synthesis and layout (the changed top's for the
# change of release 1.2), and RTL is what they were made from.
define equiv_steps
	@echo "== $(1): equivalence of the $(EQUIV_STAGE_$(1)) netlist in $(2)"
	@rm -rf $(2)/equiv
	@mkdir -p $(2)/equiv/in
	@$(call equiv_netlist,$(1),$(2)/equiv/layout.v,$(2))
	@$(SYNTH) ref --top $(1) $(addprefix --lib ,$(SS_LIBS) $(MACRO_LIBS_$(1))) \
	  $(addprefix --blackbox ,$(BLACKBOXES_$(1))) $(addprefix --remove-port ,$(EQUIV_SCAN_OUTPUTS)) \
	  --findings $(2)/equiv/in/ref.findings -o $(2)/equiv/in/ref.v $(3) \
	  > $(2)/equiv/ref.log 2>&1
	@$(PYTHON) tools/equiv/candidate.py $(2)/equiv/layout.v --top $(1) \
	  $(addprefix --remove-port ,$(EQUIV_SCAN_OUTPUTS)) $(addprefix --tie ,$(EQUIV_TIES_$(1))) \
	  -o $(2)/equiv/in/net.v > $(2)/equiv/candidate.log
	@cp -r $(2)/synth/stages $(2)/equiv/in/stages
	@$(PYTHON) tools/equiv/job.py --top $(1) --inputs in $(addprefix --lib ,$(SS_LIBS) $(MACRO_LIBS_$(1))) \
	  $(addprefix --clock ,$(EQUIV_CLOCKS_$(1))) $(addprefix --constant ,$(EQUIV_CONSTANTS)) \
	  --threads $(EQUIV_THREADS) --budget $(EQUIV_BUDGET_S) -o $(2)/equiv/job.yaml
	@tools/equiv/prove.sh $(1) $(2)/equiv $(call run_equiv,job.yaml)
endef

# The stage targets come from the flow's own rules, so these reuse whatever
# is built and rebuild only what changed.
tile-equiv: tile-$(EQUIV_STAGE_sgm_tile)
	$(call equiv_steps,sgm_tile,$(BUILD)/sgm_tile,$(RTL_sgm_tile))

# the top that TOP names, or with CHANGE=eco the changed top against the
# patched RTL
top-equiv: $(if $(CHANGE),eco-final,top-$(EQUIV_STAGE_sgm_top))
	$(call equiv_steps,$(TOP),$(TOP_BUILD),$(if $(CHANGE),$(RTL_sgm_top_eco),$(RTL_$(TOP))))

equiv: tile-equiv top-equiv
.PHONY: tile-equiv top-equiv equiv
