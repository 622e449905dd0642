# the testbench's runs in the simulator: four states from X, and two states
# from a random start of the design's flops

SIM_DIR = $(BUILD)/sim
SIM_SEEDS := 1 2

sim:
	@mkdir -p $(SIM_DIR)
	@$(PYTHON) scripts/bench_files.py files > $(SIM_DIR)/files.f
	@fail=0; for run in $$($(PYTHON) scripts/bench_files.py runs); do \
	  for seed in $(SIM_SEEDS); do \
	    $(SIM) sim -f $(SIM_DIR)/files.f --top sgm_tb --seed $$seed +test=$$run +period_ns=0.714 \
	      > $(SIM_DIR)/$$run.four.$$seed.log 2>&1 && tail -1 $(SIM_DIR)/$$run.four.$$seed.log | grep -qx 'BENCH PASS' \
	      && echo "pass $$run four-state seed $$seed" || { echo "FAIL $$run four-state seed $$seed"; fail=1; }; \
	    $(SIM) sim -f $(SIM_DIR)/files.f --top sgm_tb --seed $$seed --two-state=random:$$seed --two-state-module sgm_top \
	      +test=$$run +period_ns=0.714 > $(SIM_DIR)/$$run.random.$$seed.log 2>&1 \
	      && tail -1 $(SIM_DIR)/$$run.random.$$seed.log | grep -qx 'BENCH PASS' \
	      && echo "pass $$run random start seed $$seed" || { echo "FAIL $$run random start seed $$seed"; fail=1; }; \
	  done; \
	done; exit $$fail
.PHONY: sim
