.PHONY: check-survivors

# SURVIVOR CASES
# The committed cases must equal a fresh run of their generator, and the block must send the model's
# beats for each. Only a run that ends with the bench's own verdict counts.
SURVIVOR_CASES = second_column
SURVIVOR_LOGS = $(BUILD)/survivors

check-survivors:
	@mkdir -p $(SURVIVOR_LOGS)
	@status=0; \
	python3 tests/survivors/make_survivor_cases.py --check || status=1; \
	for name in $(SURVIVOR_CASES); do \
	    log=$(SURVIVOR_LOGS)/$$name.log; \
	    $(call rtl_sim,survivor_cases_tb,$(SIM_MODELS) $(RTL_FILES) tests/survivors/survivor_cases_tb.sv) \
	        +case=$$name > $$log 2>&1; run=$$?; \
	    if [ $$run -eq 0 ] && grep -a -q "^BENCH PASS" $$log; then \
	        echo "PASS: survivor case $$name"; \
	    elif grep -a -q "^BENCH FAIL" $$log; then \
	        grep -a -m 4 -i "expected\|seen" $$log; \
	        echo "SURVIVOR FAIL: case $$name (log $$log)"; status=1; \
	    else \
	        echo "FAIL: case $$name ended without a verdict (log $$log)"; status=1; \
	    fi; \
	done; \
	exit $$status
