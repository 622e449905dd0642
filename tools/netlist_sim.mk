# netlist simulations in four states, registers from X, one simulation thread a run
# The checks fill in {files}, {top} and {seed} and append their plusargs.
NETLIST_SIM = $(SIM) sim --timescale 1ns/1ps --threads 1 --build-threads 1 -f {files} --top {top} --seed {seed} +period_ns=$(CORE_PERIOD_NS)
