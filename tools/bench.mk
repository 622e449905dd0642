# the testbench's runs in the simulator: four states from X, and two states
# from a random start of the design's flops

SIM_DIR = $(BUILD)/sim
SIM_SEEDS := 1 2

sim:
	@mkdir -p $(SIM_DIR)
	@$(PYTHON) scripts/bench_files.py files > $(SIM_DIR)/files.f
	@fail=0; for run in $$($(PYTHON) scripts/bench_files.py runs); do \
	  for seed in $(SIM_SEEDS); do \
	    $(SIM) sim -f $(SIM_DIR)/files.f --top sgm_tb --seed $$seed +test=$$run +period_ns=$(CORE_PERIOD_NS) \
	      > $(SIM_DIR)/$$run.four.$$seed.log 2>&1 && tail -1 $(SIM_DIR)/$$run.four.$$seed.log | grep -qx 'BENCH PASS' \
	      && echo "pass $$run four-state seed $$seed" || { echo "FAIL $$run four-state seed $$seed"; fail=1; }; \
	    $(SIM) sim -f $(SIM_DIR)/files.f --top sgm_tb --seed $$seed --two-state=random:$$seed --two-state-module sgm_top \
	      +test=$$run +period_ns=$(CORE_PERIOD_NS) > $(SIM_DIR)/$$run.random.$$seed.log 2>&1 \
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
	@$(PYTHON) scripts/bench_files.py files > $(SIM_DIR)/files.f
	@log=$(SIM_DIR)/illegal.$(ILLEGAL_RUN).log; \
	$(call run_sim,$(SIM_DIR)/files.f,sgm_tb,1) +cases=$(ILLEGAL_CASES) +test=$(ILLEGAL_RUN) +period_ns=$(CORE_PERIOD_NS) > $$log 2>&1; \
	if tail -1 $$log | grep -qx 'BENCH FAIL' && grep -q 'illegal stream: ' $$log; then \
	  grep -m 1 -o 'illegal stream: .*' $$log; echo "pass $(ILLEGAL_RUN): BENCH FAIL on the stream rule"; \
	else \
	  echo "FAIL $(ILLEGAL_RUN): the run did not end BENCH FAIL on the stream rule (see $$log)"; exit 1; \
	fi
.PHONY: bench-illegal
