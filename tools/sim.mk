# gate-level simulation, four-state from an unknown start, without the cells' timing;
# the scripts fill in {files} and {top}
SIM = poppy
SIM_THREADS ?= 4
SIM_SEED ?= 1
SIM_NETLIST_COMMAND = $(SIM) sim -nospecify --threads $(SIM_THREADS) --seed $(SIM_SEED) -f {files} --top {top}

# the testbench on the RTL; a check adds its files and plusargs
SIM_BENCH_COMMAND = $(SIM) sim --threads $(SIM_THREADS) --seed $(SIM_SEED) --top luffa_omb_tb
