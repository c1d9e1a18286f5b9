# LANE-COUNT RUNS
# The workload of the testbench at another lane count, set by a defparam in a second top.
LANES ?= 6
LANE_RUN_FILES = tb/models/icg_cell.sv tb/models/fakeram_256x128.sv tb/models/fakeram_256x64.sv \
                 $(shell python3 -c "import json; print(' '.join(json.load(open('design.json'))['files']))") \
                 tb/csi_engine_tb_pkg.sv tb/csi_engine_tb.sv tests/lanes/lane_override.sv

# $(call lane_rtl_sim,LANES,PLUSARGS) runs the testbench from the repository's root at LANES lanes,
# on THREADS threads.
lane_rtl_sim = $(SIMULATOR) sim --threads $(THREADS) --build-threads $(THREADS) --timescale 1ns/1ps --seed 1 \
               +define+LANES=$(1) $(LANE_RUN_FILES) --top csi_engine_tb --top lane_override $(2)

.PHONY: lanes-check
lanes-check:
	@mkdir -p build/lanes
	$(SIMULATOR) sim +define+LANES=$(LANES) $(LANE_RUN_FILES) --top csi_engine_tb --top lane_override \
	    +test=workload +period_ns=0.941 > build/lanes/workload_$(LANES).log 2>&1 || (tail -20 build/lanes/workload_$(LANES).log; exit 1)
	@grep -E "^FIGURE (mac_lanes|report_cycles)" build/lanes/workload_$(LANES).log
	@tail -1 build/lanes/workload_$(LANES).log | grep -q "BENCH PASS"
