.PHONY: check-early-last

# EARLY-LAST CASES
# The committed cases must equal a fresh run of their generator, and the block must send the model's
# error report and then the next input's report for each. Only a run that ends with the bench's own
# verdict counts.
EARLY_LAST_TESTS = paced stream backpressure
EARLY_LAST_LOGS = $(BUILD)/early_last

check-early-last:
	@mkdir -p $(EARLY_LAST_LOGS)
	@status=0; \
	if ! python3 tests/stream/make_early_last_cases.py --check; then \
	    echo "EARLY_LAST FAIL: the committed cases differ from the model"; status=1; \
	fi; \
	for test in $(EARLY_LAST_TESTS); do \
	    log=$(EARLY_LAST_LOGS)/$$test.log; \
	    $(call rtl_sim,early_last_tb,$(SIM_MODELS) tb/csi_engine_tb_pkg.sv $(RTL_FILES) tests/stream/early_last_tb.sv) \
	        +test=$$test > $$log 2>&1; run=$$?; \
	    if [ $$run -eq 0 ] && [ "$$(tail -n 1 $$log)" = "BENCH PASS" ]; then \
	        echo "PASS: early-last run $$test"; \
	    elif grep -a -q "^BENCH FAIL" $$log; then \
	        grep -a -m 6 -e " FAILED " -e " hang: " -e " time-out: " -e "^seen " -e "^BENCH FAIL" $$log; \
	        echo "EARLY_LAST FAIL: run $$test (log $$log)"; status=1; \
	    else \
	        echo "FAIL: run $$test ended without a verdict (log $$log)"; status=1; \
	    fi; \
	done; \
	exit $$status
