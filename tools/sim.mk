# SIMULATOR
# Command line of the simulator for the checks under checks/. The scripts put the file list and
# the top module in place of {files} and {top}. Runs are four-state from X, with the cells'
# specify blocks off.
SIM_TOOL ?= poppy
SIM_THREADS ?= 3
SIM_COMMAND ?= $(SIM_TOOL) sim --threads $(SIM_THREADS) -nospecify --seed 1 -f {files} --top {top}
