# open-tool proof of the changed top
# eqcheck ended the proof of release 1.2's changed tops with no answer (exit
# 2), so Yosys and yosys-abc's dprove stood in for that step, and stay for a
# later metal-only change
# (scripts/open_equiv.sh, whose head says what the proof assumes). They prove
# the netlist that eqcheck reads against the same gatesyn reference. The
# fault target inverts one input of the patch ahead of the D of
# OPEN_EQUIV_FAULT_REGISTER through an unused spare inverter, and passes only
# when the proof finds the difference (exit 1; no answer is no catch).

OPEN_EQUIV_TIMEOUT_S := 840
# the resets, held for this many ticks of both clocks in the check of what
# the reset leaves unknown (8: the two-stage synchronizers and the sequencer)
OPEN_EQUIV_RESETS_sgm_top := rst_n=0 apb_rst_n=0
OPEN_EQUIV_RESETS_sgm_top_2k := $(OPEN_EQUIV_RESETS_sgm_top)
OPEN_EQUIV_RESET_TICKS := 8
OPEN_EQUIV_FAULT_REGISTER := \u_winner.zero_output_line[0]$$_SDFF_PP0_

# $(call open_equiv_steps,LEVEL,FOLDER,RTL,FAULT): FAULT empty, or -fault
define open_equiv_steps
	@echo "== $(1): open-tool equivalence of the $(EQUIV_STAGE_$(1)) netlist in $(2)$(if $(4), with a planted fault)"
	@rm -rf $(2)/equiv_open$(4)
	@mkdir -p $(2)/equiv_open$(4)/in
	@$(call equiv_netlist,$(1),$(2)/equiv_open$(4)/layout.v,$(2))
	@$(SYNTH) ref --top $(1) $(addprefix --lib ,$(SS_LIBS) $(MACRO_LIBS_$(1))) \
	  $(addprefix --blackbox ,$(BLACKBOXES_$(1))) $(addprefix --remove-port ,$(EQUIV_SCAN_OUTPUTS)) \
	  --findings $(2)/equiv_open$(4)/in/ref.findings -o $(2)/equiv_open$(4)/in/ref.v $(3) \
	  > $(2)/equiv_open$(4)/ref.log 2>&1
	@$(PYTHON) tools/equiv/candidate.py $(2)/equiv_open$(4)/layout.v --top $(1) \
	  $(addprefix --remove-port ,$(EQUIV_SCAN_OUTPUTS)) $(addprefix --tie ,$(EQUIV_TIES_$(1))) \
	  -o $(2)/equiv_open$(4)/in/net.v > $(2)/equiv_open$(4)/candidate.log
	$(if $(4),@$(PYTHON) scripts/open_equiv_fault.py $(2)/equiv_open$(4)/in/net.v \
	  --d-of '$(OPEN_EQUIV_FAULT_REGISTER)' -o $(2)/equiv_open$(4)/in/net.v)
	@scripts/open_equiv.sh --top $(1) --ref $(2)/equiv_open$(4)/in/ref.v --net $(2)/equiv_open$(4)/in/net.v \
	  --work $(2)/equiv_open$(4)/proof $(addprefix --lib ,$(SS_LIBS)) $(addprefix --box-lib ,$(MACRO_LIBS_$(1))) \
	  $(addprefix --clock ,$(EQUIV_CLOCKS_$(1))) $(addprefix --constant ,$(EQUIV_CONSTANTS)) \
	  $(addprefix --reset ,$(OPEN_EQUIV_RESETS_$(1))) --reset-ticks $(OPEN_EQUIV_RESET_TICKS) \
	  --timeout $(OPEN_EQUIV_TIMEOUT_S)
endef

top-equiv-open: $(if $(CHANGE),eco-final,top-$(EQUIV_STAGE_sgm_top))
	$(call open_equiv_steps,$(TOP),$(TOP_BUILD),$(if $(CHANGE),$(RTL_sgm_top_eco),$(RTL_$(TOP))))

top-equiv-open-fault: $(if $(CHANGE),eco-final,top-$(EQUIV_STAGE_sgm_top))
	@status=0; $(MAKE) --no-print-directory top-equiv-open-planted || status=$$?; \
	  code=$$(sed -n 's/.*open equivalence: NOT EQUIVALENT.*/1/p' $(TOP_BUILD)/equiv_open-fault/proof/verdict.txt 2>/dev/null); \
	  if [ "$$status" -ne 0 ] && [ "$$code" = 1 ]; then echo "open-tool proof found the planted fault, as it must"; \
	  else echo "open-tool proof did not find the planted fault (make status $$status)"; exit 1; fi

top-equiv-open-planted:
	$(call open_equiv_steps,$(TOP),$(TOP_BUILD),$(if $(CHANGE),$(RTL_sgm_top_eco),$(RTL_$(TOP))),-fault)

.PHONY: top-equiv-open top-equiv-open-fault top-equiv-open-planted
