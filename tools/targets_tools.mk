# SIMULATION
# $(call target_rtl_sim,FILES,PLUSARGS) and $(call target_netlist_sim,FILES,PLUSARGS) run the top-level
# testbench from the repository's root, where it finds its cases. The netlist runs in zero delay.
TARGET_SIM_OPTIONS = --threads $(THREADS) --build-threads $(THREADS) --timescale 1ns/1ps --seed 1 --top csi_engine_tb
target_rtl_sim     = $(SIMULATOR) sim $(TARGET_SIM_OPTIONS) $(1) $(2)

# Registers without a reset start at 0 instead of unknown. An unknown value has no toggles and no
# state, so it would leave part of the load window out of the switching and leakage power.
target_netlist_sim = $(SIMULATOR) sim $(TARGET_SIM_OPTIONS) -nospecify --x-initial 0 $(1) $(2)
