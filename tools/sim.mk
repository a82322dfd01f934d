# simulation runs
# Gate netlists run in zero delay from X, with the cells' paths and timing checks off.
SIM_THREADS := 4
SIM_RUN = $(SIM) sim --threads $(SIM_THREADS) --timescale 1ns/1ps --seed 1
SIM_NETLIST_FLAGS := -nospecify
SIM_TOP = --top $(1)
SIM_FILES = -f $(1)
