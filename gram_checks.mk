.PHONY: check-gram-abort

# GRAM READS CUT OFF BY AN ABORT OR REPORT_BEGIN
# The runs whose cases hold an input error, which are every run that aborts, are chosen, because
# report_begin is raised only while report_control is idle, after the dispatch has stopped.
GRAM_ABORT_TESTS = registers backpressure errors
GRAM_ABORT_RUNS := $(shell python3 -c "import json; runs = json.load(open('design.json'))['bench']['plusargs']; \
    print(' '.join(run.replace(' ', ',') for run in runs if run.split()[0][len('+test='):] in '$(GRAM_ABORT_TESTS)'.split()))")
GRAM_ABORT_DIR = $(BUILD)/gram_abort

# No run of the locked bench aborts within the store's two cycles of a grant, so the hypothesis
# array's unit bench aborts where one grant is still open.
GRAM_ABORT_UNIT_CYCLES = 6 9

check-gram-abort:
	@mkdir -p $(GRAM_ABORT_DIR)
	@failed=0; runs=0; cut_total=0; \
	for test in $(GRAM_ABORT_TESTS); do \
	    echo " $(GRAM_ABORT_RUNS) " | grep -q -- " +test=$$test[ ,]" || \
	        { echo "FAIL: no run +test=$$test in design.json's bench"; failed=$$((failed + 1)); }; \
	done; \
	for run in $(GRAM_ABORT_RUNS); do \
	    runs=$$((runs + 1)); \
	    log=$(GRAM_ABORT_DIR)/$$(echo $$run | tr -c 'a-z0-9\n' '_').log; \
	    status=0; \
	    $(call target_rtl_sim,$(SIM_MODELS) $(RTL_FILES) tb/csi_engine_tb_pkg.sv tb/csi_engine_tb.sv \
	        tests/checkers/gram_abort_check.sv,$$(echo $$run | tr ',' ' ')) > $$log 2>&1 || status=1; \
	    summaries=$$(grep -a -c "^GRAM_ABORT PASS" $$log); \
	    cut=$$(sed -n 's/^GRAM_ABORT PASS .*, \([0-9][0-9]*\) cut off (.*/\1/p' $$log | head -1); \
	    if [ $$status -ne 0 ] || [ $$summaries -ne 1 ] || [ -z "$$cut" ] || \
	       ! grep -a -q "^BENCH PASS" $$log || grep -a -q -w -E "FAIL|FAILED" $$log; then \
	        grep -a -m 6 -w -E "FAIL|FAILED" $$log; \
	        echo "FAIL: $$run, exit status $$status, $$summaries GRAM_ABORT PASS lines (log $$log)"; \
	        failed=$$((failed + 1)); \
	    else \
	        cut_total=$$((cut_total + cut)); \
	        grep -a "^GRAM_ABORT PASS" $$log; \
	        echo "PASS: $$run"; \
	    fi; \
	done; \
	grep -v '_tb\.sv$$' tests/units/hypothesis_array.f | while read file; do \
	    case $$file in rtl/*) echo "$(RTL_FILES) " | tr ' ' '\n' | grep -m 1 "/$$(basename $$file)$$" || echo $$file ;; *) echo $$file ;; esac; \
	done > $(GRAM_ABORT_DIR)/unit.f; \
	echo tests/units/hypothesis_array_tb.sv >> $(GRAM_ABORT_DIR)/unit.f; \
	echo tests/checkers/gram_abort_check.sv >> $(GRAM_ABORT_DIR)/unit.f; \
	for abort in $(GRAM_ABORT_UNIT_CYCLES); do \
	    runs=$$((runs + 1)); \
	    log=$(GRAM_ABORT_DIR)/unit_abort_$$abort.log; \
	    status=0; \
	    $(call file_list_sim,hypothesis_array_tb,$(GRAM_ABORT_DIR)/unit.f) +case=random_1 +abort=$$abort > $$log 2>&1 || status=1; \
	    summaries=$$(grep -a -c "^GRAM_ABORT PASS" $$log); \
	    cut=$$(sed -n 's/^GRAM_ABORT PASS .*, \([0-9][0-9]*\) cut off (.*/\1/p' $$log | head -1); \
	    if [ $$status -ne 0 ] || [ $$summaries -ne 1 ] || [ -z "$$cut" ] || [ "$$cut" -eq 0 ] || \
	       ! grep -a -q "^PASS" $$log || grep -a -q -w -E "FAIL|FAILED" $$log; then \
	        grep -a -m 6 -w -E "FAIL|FAILED" $$log; \
	        echo "FAIL: unit bench, abort after $$abort cycles, exit status $$status, $$summaries GRAM_ABORT PASS lines, $${cut:-no} grants cut off (log $$log)"; \
	        failed=$$((failed + 1)); \
	    else \
	        cut_total=$$((cut_total + cut)); \
	        grep -a "^GRAM_ABORT PASS" $$log; \
	        echo "PASS: unit bench, abort after $$abort cycles"; \
	    fi; \
	done; \
	if [ $$failed -eq 0 ] && [ $$cut_total -eq 0 ]; then \
	    echo "FAIL: no Gram grant in $$runs runs was cut off by an abort or report_begin, so the check saw no stray read"; \
	    failed=$$((failed + 1)); \
	fi; \
	echo "$$failed failures in $$runs runs of the Gram abort check, $$cut_total grants cut off"; \
	[ $$failed -eq 0 ]
