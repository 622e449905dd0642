# a testbench run whose module starts its flops from a random two-state value,
# as the sim target runs it: $(call run_sim_random,FILELIST,TOP,SEED,MODULE)
run_sim_random = $(call run_sim,$(1),$(2),$(3)) --two-state=random:$(3) --two-state-module $(4)
