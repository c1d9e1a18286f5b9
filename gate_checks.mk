.PHONY: check-root-gate check-sram-gates

# ROOT CLOCK GATE AT IDLE AND IN RESET
# The workload with the checker bound into the clock-gate cells, where it watches u_root_gate.
# Sign-off runs the same checker as an extra bench, inside its coverage and mutants checks.
ROOT_GATE_LOG = $(BUILD)/root_gate/workload.log

check-root-gate:
	@mkdir -p $(dir $(ROOT_GATE_LOG))
	@status=0; \
	$(call target_rtl_sim,$(SIM_MODELS) $(RTL_FILES) tb/csi_engine_tb_pkg.sv tb/csi_engine_tb.sv \
	    tests/checkers/root_gate_check.sv,+test=workload) > $(ROOT_GATE_LOG) 2>&1 || status=1; \
	grep -a -E "^ROOT_GATE|ROOT_GATE FAIL" $(ROOT_GATE_LOG) | head -20; \
	summaries=$$(grep -a -c -E "^ROOT_GATE (PASS|FAIL)" $(ROOT_GATE_LOG)); \
	if [ $$summaries -ne 1 ]; then echo "found $$summaries gates named u_root_gate, expected 1"; fi; \
	if [ $$status -ne 0 ] || [ $$summaries -ne 1 ] || ! grep -q "^BENCH PASS" $(ROOT_GATE_LOG) || \
	   grep -a -q "ROOT_GATE FAIL" $(ROOT_GATE_LOG); then \
	    echo "FAIL: root gate check (log $(ROOT_GATE_LOG))"; exit 1; \
	fi; \
	echo "PASS: root gate check, shut through the idle window and open in every cycle of core reset"

# SRAM CLOCK GATES IN EVERY BENCH RUN
# Each run of design.json's bench with both SRAM gate checkers bound into the clock-gate cells and
# the macros: no macro edge without an access, and each gate's registered enable equal to its
# macro's ce_in in every cycle. Every run must report the six macro gates, two in each store, to
# both checkers.
GATE_CHECK_RUNS := $(shell python3 -c "import json; print(' '.join(a.replace(' ', ',') for a in json.load(open('design.json'))['bench']['plusargs']))")
SRAM_GATES = 6
SRAM_GATE_DIR = $(BUILD)/sram_gate_check

check-sram-gates:
	@mkdir -p $(SRAM_GATE_DIR)
	@failed=0; runs=0; \
	for run in $(GATE_CHECK_RUNS); do \
	    runs=$$((runs + 1)); \
	    log=$(SRAM_GATE_DIR)/$$(echo $$run | tr -c 'a-z0-9\n' '_').log; \
	    status=0; \
	    $(call target_rtl_sim,$(SIM_MODELS) $(RTL_FILES) tb/csi_engine_tb_pkg.sv tb/csi_engine_tb.sv \
	        tests/checkers/sram_gate_check.sv tests/checkers/sram_lookahead_check.sv,$$(echo $$run | tr ',' ' ')) \
	        > $$log 2>&1 || status=1; \
	    gates=$$(grep -a -c "^SRAM_CLOCK PASS" $$log); \
	    ahead=$$(grep -a -c "^SRAM_LOOKAHEAD PASS" $$log); \
	    if [ $$status -ne 0 ] || [ $$gates -ne $(SRAM_GATES) ] || [ $$ahead -ne $(SRAM_GATES) ] || \
	       ! grep -q "^BENCH PASS" $$log || grep -a -q -E "SRAM_(CLOCK|LOOKAHEAD) FAIL" $$log; then \
	        grep -a -m 4 -E "SRAM_(CLOCK|LOOKAHEAD) FAIL" $$log; \
	        echo "FAIL: $$run, $$gates of $(SRAM_GATES) gates pass the edge check and $$ahead the look-ahead check (log $$log)"; \
	        failed=$$((failed + 1)); \
	    else \
	        echo "PASS: $$run, $$gates gates in both checks"; \
	    fi; \
	done; \
	grep -a -h -E "^SRAM_(CLOCK|LOOKAHEAD) PASS" $(SRAM_GATE_DIR)/_test_workload.log 2>/dev/null; \
	echo "$$failed of $$runs bench runs failed the SRAM gate check"; \
	[ $$failed -eq 0 ]
