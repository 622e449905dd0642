# the team's tools and how each step calls them

SYNTH := gatesyn
PNR := laypnr
SIM := poppy
EQUIV := eqcheck

SYNTH_THREADS := 8
PNR_THREADS := 4

# synthesis of one level, with its settings in the environment (SYNTH_*)
SYNTH_SCRIPT := tools/synth.tcl
run_synth = $(SYNTH) $(SYNTH_SCRIPT)

# one layout stage: $(call run_pnr,SCRIPT)
run_pnr = $(PNR) -threads $(PNR_THREADS) -no_splash -exit $(1)

# simulation and equivalence: $(call run_sim,FILELIST,TOP,SEED) and
# $(call run_equiv,JOB)
run_sim = $(SIM) sim -f $(1) --top $(2) --seed $(3)
run_equiv = $(EQUIV) --config $(1)

# the layout stages source these files of their own name when present
HOOK_DIR := tools/hooks

# each tool must be installed before a build starts
tools-present:
	@for tool in $(SYNTH) $(PNR) $(SIM) $(EQUIV) yosys yosys-abc; do \
	  command -v $$tool > /dev/null || { echo "missing tool: $$tool"; exit 1; }; \
	done
.PHONY: tools-present

# versions, hashed into every stamp
TOOL_VERSIONS = $(shell $(SYNTH) --version 2>&1 | head -1; $(PNR) --version 2>&1 | head -1)

include tools/equiv.mk
include tools/open_equiv.mk
include tools/bench.mk
include tools/netlist_sim.mk
