# netlist simulations: latency, control outputs from X, scan shift

# The checks of the top level run on the top that TOP names. The
# derivative's reports and excerpts go under names of their own
# (build/checks/2k, vt_share_2k.txt), so that both tops can be checked at once.
TOP_SUFFIX := $(patsubst sgm_top%,%,$(TOP))
TOP_SUBDIR := $(if $(TOP_SUFFIX),/$(patsubst _%,%,$(TOP_SUFFIX)))

CHECK_DIR := $(BUILD)/checks$(if $(CHANGE),/$(CHANGE))$(TOP_SUBDIR)
CHECK_CELLS := $(CHECK_DIR)/cells/asap7_cells.v
# a run keeps about two cores busy, so two at a time stay within four
CHECK_JOBS := 2

# the specification's latency in clk cycles
SPEC_LATENCY := 14

TOP_SYNTH := $(TOP_BUILD)/synth/synth.v
TILE_SYNTH := $(BUILD)/sgm_tile/synth/synth.v
TOP_FINAL := $(TOP_BUILD)/final/$(TOP).v
TILE_FINAL := $(BUILD)/sgm_tile/final/sgm_tile.v

# the top's design description and benches: the release's, the
# derivative's copies in tb/sgm_top_2k, or the patched copy's for the
# changed top
TOP_DESIGN := designs/$(TOP)$(GRADE_SUFFIX)$(CHANGE_SUFFIX).json
TOP_BENCHES := tb$(if $(TOP_SUFFIX),/$(TOP))
XCHECK_BENCH := $(if $(CHANGE),$(ECO_SRC)/tb/xcheck_tb.sv,$(TOP_BENCHES)/xcheck_tb.sv)

# The released top's checks take the scripts' defaults, which are its own
# design, benches and name, so only the derivative's name them.
DESIGN_OPTION := $(if $(TOP_SUFFIX), --design $(TOP_DESIGN))
XCHECK_OPTION := $(if $(TOP_SUFFIX), --bench $(XCHECK_BENCH))
TOP_OPTION := $(if $(TOP_SUFFIX), --top $(TOP))

# chain reports of the stitcher, and chains per level (tile and top)
SCAN_LEVEL_tile := sgm_tile
SCAN_LEVEL_top := $(TOP)
SCAN_CHAINS_tile := $(BUILD)/sgm_tile/final/scan_check.rpt
SCAN_CHAINS_top := $(TOP_BUILD)/final/scan_check.rpt
SCAN_COUNT_tile := 1
SCAN_COUNT_top := 17
SCAN_NETLIST_tile := $(TILE_FINAL)
SCAN_NETLIST_top := $(TOP_FINAL) $(TILE_FINAL)
SCAN_BENCH_top := $(if $(TOP_SUFFIX), --bench $(TOP_BENCHES)/scan_tb.sv)

netlist_sim = $(PYTHON) scripts/netlist_sim.py --sim '$(NETLIST_SIM)' --cells $(CHECK_CELLS) \
	--jobs $(CHECK_JOBS) --out $(1)

# The checks read the netlists that exist and build none, because a
# synthesis or layout started from here would cut across the flow's own runs.
$(CHECK_CELLS): scripts/netlist_sim.py
	$(PYTHON) scripts/netlist_sim.py cells $@ $(SS_LIBS)

latency: $(CHECK_CELLS)
	$(call netlist_sim,$(CHECK_DIR)) latency --design $(TOP_DESIGN) --expect $(SPEC_LATENCY) \
	  --netlist synth $(TOP_SYNTH) $(TILE_SYNTH) \
	  --if-present synth+tile-final $(TOP_SYNTH) $(TILE_FINAL) \
	  --if-present final $(TOP_FINAL) $(TILE_FINAL)

xcheck: $(CHECK_CELLS)
	$(call netlist_sim,$(CHECK_DIR)) xcheck --bench $(XCHECK_BENCH) \
	  --netlist synth $(TOP_SYNTH) $(TILE_SYNTH) \
	  --if-present synth+tile-final $(TOP_SYNTH) $(TILE_FINAL) \
	  --if-present final $(TOP_FINAL) $(TILE_FINAL)

tile-scan top-scan: %-scan: $(CHECK_CELLS)
	$(call netlist_sim,$(CHECK_DIR)) scan$(SCAN_BENCH_$*) --level $(SCAN_LEVEL_$*) --chain-count $(SCAN_COUNT_$*) \
	  --chains $(SCAN_CHAINS_$*) --netlist $(SCAN_NETLIST_$*)

scan: tile-scan top-scan
netlist-checks: latency xcheck scan
.PHONY: latency xcheck tile-scan top-scan scan netlist-checks

# each check once on a netlist copy with a known fault, where it must fail
FAULT_DIR := $(CHECK_DIR)/faults

latency-fault: $(CHECK_CELLS)
	$(PYTHON) scripts/netlist_fault.py output-register $(TOP_SYNTH) $(FAULT_DIR)/output_register/$(TOP).v$(TOP_OPTION)
	! $(call netlist_sim,$(FAULT_DIR)) latency$(DESIGN_OPTION) --expect $(SPEC_LATENCY) --runs workload frames \
	  --netlist output-register $(FAULT_DIR)/output_register/$(TOP).v $(TILE_SYNTH)
	grep -Eq '^output-register +workload +15 .*FAIL' $(FAULT_DIR)/latency.txt
	@echo "latency check failed on the extra output register, as it must"

xcheck-fault: $(CHECK_CELLS)
	$(PYTHON) scripts/netlist_fault.py drop-reset $(TOP_SYNTH) $(FAULT_DIR)/drop_reset/$(TOP).v --lib $(SS_LIBS)
	! $(call netlist_sim,$(FAULT_DIR)) xcheck$(XCHECK_OPTION) --netlist drop-reset $(FAULT_DIR)/drop_reset/$(TOP).v $(TILE_SYNTH)
	grep -q 'X on out_valid' $(FAULT_DIR)/xcheck/drop-reset/xcheck.log
	@echo "X check failed on the register without reset, as it must"

# The released top's scan fault is in the tile's chain. The derivative has
# that same tile, so its fault is in its own top netlist, shifted by its own
# scan bench.
SCAN_FAULT := $(if $(TOP_SUFFIX),top,tile)
SCAN_FAULT_COPY := $(FAULT_DIR)/swap_scan/$(SCAN_LEVEL_$(SCAN_FAULT)).v
SCAN_FAULT_BLOCKS := $(foreach netlist,$(wordlist 2,9,$(SCAN_NETLIST_$(SCAN_FAULT))), $(netlist))

scan-fault: $(CHECK_CELLS)
	$(PYTHON) scripts/netlist_fault.py swap-scan-inputs $(firstword $(SCAN_NETLIST_$(SCAN_FAULT))) $(SCAN_FAULT_COPY)
	! $(call netlist_sim,$(FAULT_DIR)) scan$(SCAN_BENCH_$(SCAN_FAULT)) --level $(SCAN_LEVEL_$(SCAN_FAULT)) --chain-count $(SCAN_COUNT_$(SCAN_FAULT)) \
	  --chains $(SCAN_CHAINS_$(SCAN_FAULT)) --netlist $(SCAN_FAULT_COPY)$(SCAN_FAULT_BLOCKS)
	grep -q 'SCAN FAIL' $(FAULT_DIR)/scan/$(SCAN_LEVEL_$(SCAN_FAULT))/scan.log
	@echo "scan shift failed on the swapped scan inputs, as it must"

# A copy of the derivative's netlist that returns the released top's ID in
# place of its own must fail the derivative's X check, which reads ID first.
IDENTIFICATION_sgm_top := 0x53474D02
IDENTIFICATION_sgm_top_2k := 0x53474B02

xcheck-id-fault: $(CHECK_CELLS)
	$(PYTHON) scripts/netlist_fault.py read-value $(TOP_SYNTH) $(FAULT_DIR)/released_id/$(TOP).v --top $(TOP) \
	  --port apb_prdata --value $(IDENTIFICATION_$(TOP)) --as $(IDENTIFICATION_sgm_top)
	! $(call netlist_sim,$(FAULT_DIR)) xcheck --bench $(XCHECK_BENCH) \
	  --netlist released-id $(FAULT_DIR)/released_id/$(TOP).v $(TILE_SYNTH)
	grep -q 'ID read 53474d02, apb_pslverr 0' $(FAULT_DIR)/xcheck/released-id/xcheck.log
	@echo "X check failed on $(TOP) reading the released top's ID, as it must"

check-faults: latency-fault xcheck-fault scan-fault$(if $(TOP_SUFFIX), xcheck-id-fault)
.PHONY: latency-fault xcheck-fault scan-fault xcheck-id-fault check-faults

# flat timing: the top's routed netlist with the 16 tiles' linked under it,
# one session per mode and corner
FLAT_DIR := $(CHECK_DIR)/flat
TOP_SPEF := $(TOP_BUILD)/final/$(TOP).spef
TILE_SPEF := $(BUILD)/sgm_tile/final/sgm_tile.spef
# the derivative's register file holds twice the SRAMs
FLAT_OPTIONS := $(if $(TOP_SUFFIX),$(TOP_OPTION) --srams 64)

flat_timing = $(PYTHON) scripts/flat_timing.py check --timer '$(call run_pnr,scripts/flat_timing.tcl)' \
	--top-netlist $(TOP_FINAL) --tile-netlist $(TILE_FINAL) --tile-spef $(TILE_SPEF) \
	--sdc constraints/$(TOP).sdc --sram-lib $(SRAM_LIB) --period-ps $(CORE_PERIOD_PS)$(FLAT_OPTIONS)

flat-timing:
	$(flat_timing) --out $(FLAT_DIR) --top-spef $(TOP_SPEF)

# The link from tile 0 to tile 1 across their channel gets 1000 times its
# ground capacitance, so setup must fail on it in func at SS. Only that session
# runs, and the sessions left out fail the check too, so the grep asks for the
# setup line.
flat-timing-fault:
	$(PYTHON) scripts/flat_timing.py scale-net --instance u_tile_1 --pin 'west_in[0]' --factor 1000 \
	  $(TOP_SPEF) $(FLAT_DIR)/fault/$(TOP).spef
	! $(flat_timing) --out $(FLAT_DIR)/fault --top-spef $(FLAT_DIR)/fault/$(TOP).spef --sessions func:slow
	grep -Eq '^  func slow setup WNS -[0-9.]+ ps, u_tile_0/.* to u_tile_1/' $(FLAT_DIR)/fault/flat_timing.rpt
	@echo "flat timing failed on the loaded boundary net, as it must"

.PHONY: flat-timing flat-timing-fault

# tile context: every tile pin in the routed top against what the tile's own
# constraints give it, at SS and FF
CONTEXT_DIR := $(CHECK_DIR)/context

tile_context = $(PYTHON) scripts/tile_context.py --timer '$(call run_pnr,scripts/tile_context.tcl)' \
	--tile-netlist $(TILE_FINAL) --tile-spef $(TILE_SPEF) --tile-lib $(BUILD)/sgm_tile/views/sgm_tile_CORNER.lib \
	--sram-lib $(SRAM_LIB) --top-netlist $(TOP_FINAL) --top-spef $(TOP_SPEF) --top-sdc constraints/$(TOP).sdc$(TOP_OPTION)

tile-context:
	$(tile_context) --tile-sdc constraints/sgm_tile.sdc --out $(CONTEXT_DIR)

# The tile's constraints are planted with an ideal driver input and 0.2 fF on
# the outputs, which the top's buffers beside the pins cannot meet.
tile-context-fault:
	@mkdir -p $(CONTEXT_DIR)/fault
	sed -e 's/ -input_transition_rise 200 -input_transition_fall 200//' -e 's/^set_load -max 4 /set_load -max 0.2 /' \
	  constraints/sgm_tile.sdc > $(CONTEXT_DIR)/fault/sgm_tile.sdc
	! cmp -s constraints/sgm_tile.sdc $(CONTEXT_DIR)/fault/sgm_tile.sdc
	! $(tile_context) --tile-sdc $(CONTEXT_DIR)/fault/sgm_tile.sdc --out $(CONTEXT_DIR)/fault
	grep -Eq '^MISS SS u_tile_[0-9]+/\S+ (rise|fall) transition .* above' $(CONTEXT_DIR)/fault/tile_context.rpt
	grep -Eq '^MISS SS u_tile_[0-9]+/\S+ load .* above' $(CONTEXT_DIR)/fault/tile_context.rpt
	@echo "tile context failed on the planted constraints, as it must"

.PHONY: tile-context tile-context-fault
