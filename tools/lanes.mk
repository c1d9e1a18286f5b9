# LANE-COUNT RUNS
# The workload of the testbench at another lane count, set by a defparam in a second top.
LANES ?= 6
LANE_RUN_FILES = tb/models/icg_cell.sv tb/models/fakeram_256x128.sv tb/models/fakeram_256x64.sv \
                 $(shell python3 -c "import json; print(' '.join(json.load(open('design.json'))['files']))") \
                 tb/csi_engine_tb_pkg.sv tb/csi_engine_tb.sv tests/lanes/lane_override.sv

.PHONY: lanes-check
lanes-check:
	@mkdir -p build/lanes
	$(SIMULATOR) sim +define+LANES=$(LANES) $(LANE_RUN_FILES) --top csi_engine_tb --top lane_override \
	    +test=workload +period_ns=0.941 > build/lanes/workload_$(LANES).log 2>&1 || (tail -20 build/lanes/workload_$(LANES).log; exit 1)
	@grep -E "^FIGURE (mac_lanes|report_cycles)" build/lanes/workload_$(LANES).log
	@tail -1 build/lanes/workload_$(LANES).log | grep -q "BENCH PASS"
