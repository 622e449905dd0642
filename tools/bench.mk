# the testbench's runs in the simulator: four states from X, and two states
# from a random start of the design's flops

SIM_DIR = $(BUILD)/sim$(TOP_SUBDIR)
SIM_SEEDS := 1 2

# The derivative's runs come from its own design description, each with the
# plusargs that all of them share (its case folder). The released top's
# description is the script's default.
BENCH_DESIGN = $(if $(TOP_SUFFIX), --design $(call design,$(TOP)))
BENCH_SHARED = $(if $(BENCH_DESIGN), shared=$$($(PYTHON) scripts/bench_files.py$(BENCH_DESIGN) shared) \
	&& [ -n "$$($(PYTHON) scripts/bench_files.py$(BENCH_DESIGN) runs)" ] || exit 1;)

sim:
	@mkdir -p $(SIM_DIR)
	@$(PYTHON) scripts/bench_files.py$(BENCH_DESIGN) files > $(SIM_DIR)/files.f
	@fail=0;$(BENCH_SHARED) for run in $$($(PYTHON) scripts/bench_files.py$(BENCH_DESIGN) runs); do \
	  for seed in $(SIM_SEEDS); do \
	    $(SIM) sim -f $(SIM_DIR)/files.f --top sgm_tb --seed $$seed +test=$$run$(if $(BENCH_DESIGN), $$shared) +period_ns=$(CORE_PERIOD_NS) \
	      > $(SIM_DIR)/$$run.four.$$seed.log 2>&1 && tail -1 $(SIM_DIR)/$$run.four.$$seed.log | grep -qx 'BENCH PASS' \
	      && echo "pass $$run four-state seed $$seed" || { echo "FAIL $$run four-state seed $$seed"; fail=1; }; \
	    $(SIM) sim -f $(SIM_DIR)/files.f --top sgm_tb --seed $$seed --two-state=random:$$seed --two-state-module $(TOP) \
	      +test=$$run$(if $(BENCH_DESIGN), $$shared) +period_ns=$(CORE_PERIOD_NS) > $(SIM_DIR)/$$run.random.$$seed.log 2>&1 \
	      && tail -1 $(SIM_DIR)/$$run.random.$$seed.log | grep -qx 'BENCH PASS' \
	      && echo "pass $$run random start seed $$seed" || { echo "FAIL $$run random start seed $$seed"; fail=1; }; \
	  done; \
	done; exit $$fail
.PHONY: sim

# a stream that the specification does not allow, which the bench must refuse
# with the rule's own message
ILLEGAL_CASES = tests/illegal
ILLEGAL_RUN = cut_frame

bench-illegal:
	@mkdir -p $(SIM_DIR)
	@$(PYTHON) scripts/bench_files.py$(BENCH_DESIGN) files > $(SIM_DIR)/files.f
	@log=$(SIM_DIR)/illegal.$(ILLEGAL_RUN).log; \
	$(call run_sim,$(SIM_DIR)/files.f,sgm_tb,1) +cases=$(ILLEGAL_CASES) +test=$(ILLEGAL_RUN) +period_ns=$(CORE_PERIOD_NS) > $$log 2>&1; \
	if tail -1 $$log | grep -qx 'BENCH FAIL' && grep -q 'illegal stream: ' $$log; then \
	  grep -m 1 -o 'illegal stream: .*' $$log; echo "pass $(ILLEGAL_RUN): BENCH FAIL on the stream rule"; \
	else \
	  echo "FAIL $(ILLEGAL_RUN): the run did not end BENCH FAIL on the stream rule (see $$log)"; exit 1; \
	fi
.PHONY: bench-illegal
