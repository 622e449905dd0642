# a later change as a patch on the released sources (the kit of release 1.2's
# change, which rtl/ holds since release 1.3); ECO_PATCH names the patch

ECO_PATCH ?=
# One patched copy serves both grades; the runs on it are the grade's.
ECO_SRC := build/eco/src
ECO_DIR := build/eco
ECO_SIM_DIR = $(ECO_DIR)/sim$(GRADE_SUFFIX)
ECO_FAULT_DIR = $(ECO_DIR)/fault
ECO_SEEDS := 1 2

include tools/eco_bench.mk

# patched copy, cases regenerated and compared with the release's
# The copy is made again only when the patch, the script or a released file
# it copies has changed, so that runs that read it are never cut across.
ECO_INPUTS = $(ECO_PATCH) scripts/eco_source.py scripts/bench_files.py designs/sgm_top.json \
	$(sort $(shell find rtl model tb tests doc -type f -not -name '*.pyc'))

eco-source:
	@test -n "$(ECO_PATCH)" || { echo "eco-source: ECO_PATCH names no patch (see eco/README.rst)"; exit 1; }
	@mkdir -p $(ECO_DIR)
	@$(call stamp_to,$(ECO_DIR)/source.sha,$(ECO_INPUTS))
	@if [ -f $(ECO_SRC)/case_diff.rpt ] && cmp -s $(ECO_DIR)/source.sha $(ECO_DIR)/source.done; then \
	  echo "patched copy up to date: $(ECO_SRC)"; \
	else \
	  rm -f $(ECO_DIR)/source.done; \
	  $(PYTHON) scripts/eco_source.py --patch $(ECO_PATCH) --out $(ECO_SRC) && cp $(ECO_DIR)/source.sha $(ECO_DIR)/source.done; \
	fi

# The comparison must fail on a copy of the cases with one result changed in
# a case that must stay identical and one word other than the ID changed in
# an ID case, each for its own reason.
eco-source-fault: eco-source
	rm -rf $(ECO_FAULT_DIR)
	mkdir -p $(ECO_FAULT_DIR)
	cp -r $(ECO_SRC)/tests $(ECO_FAULT_DIR)/
	sed -i '1s/^./f/' $(ECO_FAULT_DIR)/tests/cases/workload/expect.hex
	sed -i '2s/.$$/f/' $(ECO_FAULT_DIR)/tests/cases/apb/apb.hex
	! $(PYTHON) scripts/eco_source.py --check-only . $(ECO_FAULT_DIR) > $(ECO_FAULT_DIR)/check.txt
	grep -q '^tests/cases/workload .*FAIL: expect.hex line 1:' $(ECO_FAULT_DIR)/case_diff.rpt
	grep -q '^tests/cases/apb .*FAIL: apb.hex line 2:' $(ECO_FAULT_DIR)/case_diff.rpt
	@echo "case diff failed on both changed cases, as it must"

# the sign-off design descriptions of the changed top, on the copy
ECO_DESIGNS := sgm_top_eco:sgm_top sgm_top_1500_eco:sgm_top_1500

eco-designs: eco-source
	@fail=0; for pair in $(ECO_DESIGNS); do \
	  $(PYTHON) scripts/eco_source.py --check-design designs/$${pair%%:*}.json designs/$${pair##*:}.json $(ECO_SRC) || fail=1; \
	done; exit $$fail

# The check must fail on a description with one RTL path left in rtl/ and
# the last run dropped.
eco-designs-fault: eco-source
	@mkdir -p $(ECO_FAULT_DIR)
	sed -e 's|"$(ECO_SRC)/rtl/sgm_top_output.sv"|"rtl/sgm_top_output.sv"|' -e '/+test=threshold_z"/d' \
	  -e 's|+test=zero",|+test=zero"|' designs/sgm_top_eco.json > $(ECO_FAULT_DIR)/sgm_top_eco.json
	! $(PYTHON) scripts/eco_source.py --check-design $(ECO_FAULT_DIR)/sgm_top_eco.json designs/sgm_top.json $(ECO_SRC) \
	  > $(ECO_FAULT_DIR)/design_check.txt
	grep -q '^$(ECO_FAULT_DIR)/sgm_top_eco.json: files: ' $(ECO_FAULT_DIR)/design_check.txt
	grep -q '^$(ECO_FAULT_DIR)/sgm_top_eco.json: bench plusargs: ' $(ECO_FAULT_DIR)/design_check.txt
	@echo "design check failed on the changed description, as it must"

# the model's own tests in the copy
eco-model: eco-source
	cd $(ECO_SRC) && $(PYTHON) -m pytest model -q

# Every run of the patched design description, on the patched RTL and bench,
# four states from X and two states from a random start. The runs start in the
# copy, so that the bench reads the copy's cases.
eco-sim: eco-source
	@mkdir -p $(ECO_SIM_DIR)
	@cd $(ECO_SRC) && $(PYTHON) scripts/bench_files.py files > $(abspath $(ECO_SIM_DIR))/files.f
	@cd $(ECO_SRC) && fail=0; files=$(abspath $(ECO_SIM_DIR))/files.f; \
	for run in $$($(PYTHON) scripts/bench_files.py runs); do \
	  for seed in $(ECO_SEEDS); do \
	    log=$(abspath $(ECO_SIM_DIR))/$$run.four.$$seed.log; \
	    $(call run_sim,$$files,sgm_tb,$$seed) +test=$$run +period_ns=$(CORE_PERIOD_NS) > $$log 2>&1 \
	      && tail -1 $$log | grep -qx 'BENCH PASS' \
	      && echo "pass $$run four-state seed $$seed" || { echo "FAIL $$run four-state seed $$seed"; fail=1; }; \
	    log=$(abspath $(ECO_SIM_DIR))/$$run.random.$$seed.log; \
	    $(call run_sim_random,$$files,sgm_tb,$$seed,sgm_top) +test=$$run +period_ns=$(CORE_PERIOD_NS) > $$log 2>&1 \
	      && tail -1 $$log | grep -qx 'BENCH PASS' \
	      && echo "pass $$run random start seed $$seed" || { echo "FAIL $$run random start seed $$seed"; fail=1; }; \
	  done; \
	done; exit $$fail

.PHONY: eco-source eco-source-fault eco-designs eco-designs-fault eco-model eco-sim
