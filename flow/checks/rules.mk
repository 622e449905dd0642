# netlist simulations: latency, control outputs from X, scan shift

CHECK_DIR := $(BUILD)/checks$(if $(CHANGE),/$(CHANGE))
CHECK_CELLS := $(CHECK_DIR)/cells/asap7_cells.v
# a run keeps about two cores busy, so two at a time stay within four
CHECK_JOBS := 2

# the specification's latency in clk cycles
SPEC_LATENCY := 14

TOP_SYNTH := $(TOP_BUILD)/synth/synth.v
TILE_SYNTH := $(BUILD)/sgm_tile/synth/synth.v
TOP_FINAL := $(TOP_BUILD)/final/sgm_top.v
TILE_FINAL := $(BUILD)/sgm_tile/final/sgm_tile.v

# the top's design description and X-check bench: the release's, or the
# patched copy's for the changed top
TOP_DESIGN := designs/sgm_top$(GRADE_SUFFIX)$(CHANGE_SUFFIX).json
XCHECK_BENCH := $(if $(CHANGE),$(ECO_SRC)/tb/xcheck_tb.sv,tb/xcheck_tb.sv)

# chain reports of the stitcher, and chains per level
SCAN_CHAINS_sgm_tile := $(BUILD)/sgm_tile/final/scan_check.rpt
SCAN_CHAINS_sgm_top := $(TOP_BUILD)/final/scan_check.rpt
SCAN_COUNT_sgm_tile := 1
SCAN_COUNT_sgm_top := 17
SCAN_NETLIST_sgm_tile := $(TILE_FINAL)
SCAN_NETLIST_sgm_top := $(TOP_FINAL) $(TILE_FINAL)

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
	$(call netlist_sim,$(CHECK_DIR)) scan --level sgm_$* --chain-count $(SCAN_COUNT_sgm_$*) \
	  --chains $(SCAN_CHAINS_sgm_$*) --netlist $(SCAN_NETLIST_sgm_$*)

scan: tile-scan top-scan
netlist-checks: latency xcheck scan
.PHONY: latency xcheck tile-scan top-scan scan netlist-checks

# each check once on a netlist copy with a known fault, where it must fail
FAULT_DIR := $(CHECK_DIR)/faults

latency-fault: $(CHECK_CELLS)
	$(PYTHON) scripts/netlist_fault.py output-register $(TOP_SYNTH) $(FAULT_DIR)/output_register/sgm_top.v
	! $(call netlist_sim,$(FAULT_DIR)) latency --expect $(SPEC_LATENCY) --runs workload frames \
	  --netlist output-register $(FAULT_DIR)/output_register/sgm_top.v $(TILE_SYNTH)
	grep -Eq '^output-register +workload +15 .*FAIL' $(FAULT_DIR)/latency.txt
	@echo "latency check failed on the extra output register, as it must"

xcheck-fault: $(CHECK_CELLS)
	$(PYTHON) scripts/netlist_fault.py drop-reset $(TOP_SYNTH) $(FAULT_DIR)/drop_reset/sgm_top.v --lib $(SS_LIBS)
	! $(call netlist_sim,$(FAULT_DIR)) xcheck --netlist drop-reset $(FAULT_DIR)/drop_reset/sgm_top.v $(TILE_SYNTH)
	grep -q 'X on out_valid' $(FAULT_DIR)/xcheck/drop-reset/xcheck.log
	@echo "X check failed on the register without reset, as it must"

scan-fault: $(CHECK_CELLS)
	$(PYTHON) scripts/netlist_fault.py swap-scan-inputs $(TILE_FINAL) $(FAULT_DIR)/swap_scan/sgm_tile.v
	! $(call netlist_sim,$(FAULT_DIR)) scan --level sgm_tile --chain-count 1 \
	  --chains $(SCAN_CHAINS_sgm_tile) --netlist $(FAULT_DIR)/swap_scan/sgm_tile.v
	grep -q 'SCAN FAIL' $(FAULT_DIR)/scan/sgm_tile/scan.log
	@echo "scan shift failed on the swapped scan inputs, as it must"

check-faults: latency-fault xcheck-fault scan-fault
.PHONY: latency-fault xcheck-fault scan-fault check-faults

# flat timing: the top's routed netlist with the 16 tiles' linked under it,
# one session per mode and corner
FLAT_DIR := $(CHECK_DIR)/flat
TOP_SPEF := $(TOP_BUILD)/final/sgm_top.spef
TILE_SPEF := $(BUILD)/sgm_tile/final/sgm_tile.spef

flat_timing = $(PYTHON) scripts/flat_timing.py check --timer '$(call run_pnr,scripts/flat_timing.tcl)' \
	--top-netlist $(TOP_FINAL) --tile-netlist $(TILE_FINAL) --tile-spef $(TILE_SPEF) \
	--sdc constraints/sgm_top.sdc --sram-lib $(SRAM_LIB) --period-ps $(CORE_PERIOD_PS)

flat-timing:
	$(flat_timing) --out $(FLAT_DIR) --top-spef $(TOP_SPEF)

# The link from tile 0 to tile 1 across their channel gets 1000 times its
# ground capacitance, so setup must fail on it in func at SS. Only that session
# runs, and the sessions left out fail the check too, so the grep asks for the
# setup line.
flat-timing-fault:
	$(PYTHON) scripts/flat_timing.py scale-net --instance u_tile_1 --pin 'west_in[0]' --factor 1000 \
	  $(TOP_SPEF) $(FLAT_DIR)/fault/sgm_top.spef
	! $(flat_timing) --out $(FLAT_DIR)/fault --top-spef $(FLAT_DIR)/fault/sgm_top.spef --sessions func:slow
	grep -Eq '^  func slow setup WNS -[0-9.]+ ps, u_tile_0/.* to u_tile_1/' $(FLAT_DIR)/fault/flat_timing.rpt
	@echo "flat timing failed on the loaded boundary net, as it must"

.PHONY: flat-timing flat-timing-fault

# tile context: every tile pin in the routed top against what the tile's own
# constraints give it, at SS and FF
CONTEXT_DIR := $(CHECK_DIR)/context

tile_context = $(PYTHON) scripts/tile_context.py --timer '$(call run_pnr,scripts/tile_context.tcl)' \
	--tile-netlist $(TILE_FINAL) --tile-spef $(TILE_SPEF) --tile-lib $(BUILD)/sgm_tile/views/sgm_tile_CORNER.lib \
	--sram-lib $(SRAM_LIB) --top-netlist $(TOP_FINAL) --top-spef $(TOP_SPEF) --top-sdc constraints/sgm_top.sdc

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
