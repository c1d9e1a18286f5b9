# ROOT CLOCK GATE AT IDLE
# Each run of the idle bench is built and run on its own, and every run goes ahead after a failure.
# The bench's own failure lines start with IDLE_WAKE FAIL, so a build error or a crash shows only
# as a failing run.
IDLE_WAKE_DIR = $(BUILD)/idle_wake
IDLE_WAKE_FILES = $(sort $(wildcard tb/models/*.sv)) $(RTL_FILES) tb/csi_engine_tb_pkg.sv \
                  tests/idle/root_gate_monitor.sv tests/idle/idle_wake_tb.sv
IDLE_WAKE_RUNS = idle_access second_input reset_wake first_access

.PHONY: check-idle-wake
check-idle-wake:
	@mkdir -p $(IDLE_WAKE_DIR)
	@passed=0; failed=0; \
	for run in $(IDLE_WAKE_RUNS); do \
	    log=$(IDLE_WAKE_DIR)/$$run.log; \
	    status=0; \
	    $(call rtl_sim,idle_wake_tb,$(IDLE_WAKE_FILES)) +test=$$run > $$log 2>&1 || status=1; \
	    awk '/^IDLE_WAKE FAIL/ { if (++fails > 12) next } /^IDLE_WAKE/ { print }' $$log; \
	    if [ $$status -eq 0 ] && [ "$$(grep -a -v '^[[:space:]]*$$' $$log | tail -1)" = "BENCH PASS" ] \
	        && ! grep -a -q -E "BENCH FAIL|IDLE_WAKE FAIL" $$log; then \
	        echo "PASS idle wake +test=$$run"; passed=$$((passed + 1)); \
	    else \
	        echo "FAIL idle wake +test=$$run (log $$log)"; failed=$$((failed + 1)); \
	    fi; \
	done; \
	echo "$$passed passed, $$failed failed"; \
	[ $$failed -eq 0 ]
