# SIMULATION
# The second simulator of the testbench and the four-state reset check. It compiles and runs in
# one call, and the cache folder keeps the compiled design between runs.
SIM ?= poppy

# One run: sim_run(cache folder, file list, top module, plusargs)
sim_run = $(SIM) sim --timescale 1ns/1ps --cache $(1) -f $(2) -I tb --top $(3) $(4)
