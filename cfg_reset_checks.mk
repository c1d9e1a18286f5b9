.PHONY: check-short-cfg-reset

# SHORT CFG RESETS
# Each scenario of the short-reset bench is built and run on its own, and every scenario goes ahead
# after a failure. Only a run that ends with the bench's own verdict counts, so a build error or a
# crash shows as a failure without the fault's word. The monitor bound into the register port lets
# both_resets count the phases in which the port saw the core reset with the request withdrawn, and
# the run fails if none did in REQUEST or in CONFIRM.
CFG_RESET_SCENARIOS = read write early_request both_resets
CFG_RESET_LOGS = $(BUILD)/cfg_reset
CFG_RESET_FILES = $(SIM_MODELS) $(RTL_FILES) tb/csi_engine_tb_pkg.sv tests/cfg_reset/short_cfg_reset_tb.sv \
                  tests/cfg_reset/withdrawn_monitor.sv

check-short-cfg-reset:
	@mkdir -p $(CFG_RESET_LOGS)
	@status=0; \
	for scenario in $(CFG_RESET_SCENARIOS); do \
	    log=$(CFG_RESET_LOGS)/$$scenario.log; \
	    run=0; \
	    $(call rtl_sim,short_cfg_reset_tb,$(CFG_RESET_FILES)) +scenario=$$scenario > $$log 2>&1 || run=1; \
	    grep -a "^CFG_RESET $$scenario: [0-9]* phases run\|^CFG_RESET $$scenario: core reset seen" $$log; \
	    if [ $$scenario = both_resets ] && ! grep -a -q "^CFG_RESET both_resets: core reset seen" $$log; then \
	        tail -5 $$log; \
	        echo "FAIL: scenario both_resets ran without the register port's monitor (log $$log)"; status=1; \
	    elif [ $$run -eq 0 ] && [ "$$(grep -a -v '^[[:space:]]*$$' $$log | tail -1)" = "BENCH PASS" ]; then \
	        echo "PASS: short cfg reset, scenario $$scenario"; \
	    elif grep -a -q "^BENCH FAIL" $$log; then \
	        grep -a -m 8 "^FAILED\|^BENCH FAIL" $$log; \
	        grep -a "^CFG_RESET $$scenario: fall after edge" $$log; \
	        echo "CFG_RESET FAIL: scenario $$scenario (log $$log)"; status=1; \
	    else \
	        tail -5 $$log; \
	        echo "FAIL: scenario $$scenario ended without a verdict (log $$log)"; status=1; \
	    fi; \
	done; \
	exit $$status

# LATE WITHDRAWAL
# A read of ID withdrawn at a cfg reset in the cycle before its acknowledge, followed at once by a
# request of SCRATCH, with the core running or held in its reset. Each scenario is built and run on
# its own, every scenario goes ahead after a failure, and only a log that ends with the bench's
# verdict counts.
LATE_WITHDRAW_SCENARIOS = read write core_reset_read core_reset_write
LATE_WITHDRAW_LOGS = $(BUILD)/late_withdraw
LATE_WITHDRAW_FILES = $(SIM_MODELS) $(RTL_FILES) tb/csi_engine_tb_pkg.sv tests/cfg_reset/late_withdraw_tb.sv

.PHONY: check-late-withdraw
check-late-withdraw:
	@mkdir -p $(LATE_WITHDRAW_LOGS)
	@status=0; \
	for scenario in $(LATE_WITHDRAW_SCENARIOS); do \
	    log=$(LATE_WITHDRAW_LOGS)/$$scenario.log; \
	    run=0; \
	    $(call rtl_sim,late_withdraw_tb,$(LATE_WITHDRAW_FILES)) +scenario=$$scenario > $$log 2>&1 || run=1; \
	    grep -a "^LATE_WITHDRAW $$scenario: undisturbed\|^LATE_WITHDRAW $$scenario: [0-9]* phases run" $$log; \
	    if [ $$run -eq 0 ] && [ "$$(grep -a -v '^[[:space:]]*$$' $$log | tail -1)" = "BENCH PASS" ]; then \
	        echo "PASS: late withdrawal, scenario $$scenario"; \
	    elif grep -a -q "^BENCH FAIL" $$log; then \
	        grep -a -m 8 "^FAILED\|^BENCH FAIL" $$log; \
	        echo "LATE_WITHDRAW FAIL: scenario $$scenario (log $$log)"; status=1; \
	    else \
	        tail -5 $$log; \
	        echo "scenario $$scenario ended without a verdict"; \
	        echo "LATE_WITHDRAW FAIL: scenario $$scenario (log $$log)"; status=1; \
	    fi; \
	done; \
	exit $$status
