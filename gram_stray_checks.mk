.PHONY: check-gram-stray

# GRAM READS CUT OFF, STRAY ANSWERS
# The runs of check-gram-abort are repeated, and the stray-answer bench runs on two copies of the
# RTL: one with the store as it is, and one whose Gram store answers two cycles late, where release
# 1.3's dispatch loads the stray word.
GRAM_STRAY_DIR = $(BUILD)/gram_stray
GRAM_STRAY_LATE_PATCH = tests/faults/gram_store_late.patch
GRAM_STRAY_BENCH = tests/units/gram_stray_tb.sv tests/checkers/gram_stray_check.sv

# Each run is a name and the bench's plusargs, and every one must cut a read off. The _next runs cut
# in the cycle after the grant, and begin_cut cuts the first read, while no engine is busy, since
# report_begin alone does not stop the engines.
GRAM_STRAY_RUNS = abort_begin:+scenario=abort_begin \
                  abort_begin_next:+scenario=abort_begin,+delay=1 \
                  begin_cut:+scenario=begin_cut,+cut=1 \
                  begin_abort_next:+scenario=begin_cut,+delay=1,+abort_too=1 \
                  double_abort:+scenario=double \
                  abort_idle:+scenario=abort_idle \
                  reset_cut:+scenario=reset_cut \
                  reset_cut_next:+scenario=reset_cut,+delay=1 \
                  reset_owed:+scenario=reset_owed \
                  reset_owed_next:+scenario=reset_owed,+delay=1
GRAM_STRAY_STORES = store late_store

# On the late store the second abort comes before the first answer, so two answers are owed at once.
GRAM_STRAY_TWO_OWED = late_store/double_abort

check-gram-stray:
	@mkdir -p $(GRAM_STRAY_DIR)
	@failed=0; runs=0; cut_total=0; \
	if [ -z "$(strip $(RTL_FILES))" ]; then \
	    echo "GRAM_STRAY_RUNS FAIL: RTL_FILES is empty"; exit 1; \
	fi; \
	for file in $(RTL_FILES) $(GRAM_STRAY_BENCH) $(GRAM_STRAY_LATE_PATCH) tests/units/hypothesis_array.f; do \
	    [ -f $$file ] || { echo "GRAM_STRAY_RUNS FAIL: $$file is missing"; exit 1; }; \
	done; \
	\
	echo "=== check-gram-abort"; \
	expected=$$(( $(words $(GRAM_ABORT_RUNS)) + $(words $(GRAM_ABORT_UNIT_CYCLES)) )); \
	status=0; \
	$(MAKE) --no-print-directory check-gram-abort RTL_FILES="$(RTL_FILES)" GRAM_ABORT_DIR=$(GRAM_STRAY_DIR)/gram_abort \
	    > $(GRAM_STRAY_DIR)/gram_abort.log 2>&1 || status=$$?; \
	passed=$$(grep -a -c "^PASS: " $(GRAM_STRAY_DIR)/gram_abort.log); \
	grep -a "^PASS: " $(GRAM_STRAY_DIR)/gram_abort.log; \
	grep -a "^FAIL: " $(GRAM_STRAY_DIR)/gram_abort.log | sed 's/^FAIL:/GRAM_STRAY_RUNS FAIL: check-gram-abort,/'; \
	cut=$$(sed -n 's/^0 failures in [0-9]* runs of the Gram abort check, \([0-9][0-9]*\) grants cut off$$/\1/p' $(GRAM_STRAY_DIR)/gram_abort.log); \
	runs=$$((runs + expected)); \
	if [ $$status -ne 0 ] || [ $$passed -ne $$expected ] || [ -z "$$cut" ]; then \
	    echo "GRAM_STRAY_RUNS FAIL: check-gram-abort, exit status $$status, $$passed of $$expected runs passed (log $(GRAM_STRAY_DIR)/gram_abort.log)"; \
	    failed=$$((failed + expected - passed)); \
	    [ $$passed -lt $$expected ] || failed=$$((failed + 1)); \
	else \
	    cut_total=$$((cut_total + cut)); \
	fi; \
	\
	echo "=== stray-answer bench, store as it is and answering two cycles late"; \
	rm -rf $(GRAM_STRAY_DIR)/store $(GRAM_STRAY_DIR)/late_store; \
	mkdir -p $(GRAM_STRAY_DIR)/store/rtl $(GRAM_STRAY_DIR)/late_store/rtl; \
	cp $(RTL_FILES) $(GRAM_STRAY_DIR)/store/rtl/; \
	cp $(RTL_FILES) $(GRAM_STRAY_DIR)/late_store/rtl/; \
	patch -s -d $(GRAM_STRAY_DIR)/late_store -p1 < $(GRAM_STRAY_LATE_PATCH) || \
	    { echo "GRAM_STRAY_RUNS FAIL: $(GRAM_STRAY_LATE_PATCH) does not apply to RTL_FILES"; exit 1; }; \
	for store in $(GRAM_STRAY_STORES); do \
	    grep -v '_tb\.sv$$' tests/units/hypothesis_array.f | while read file; do \
	        case $$file in rtl/*) echo $(GRAM_STRAY_DIR)/$$store/$$file ;; *) echo $$file ;; esac; \
	    done > $(GRAM_STRAY_DIR)/$$store/unit.f; \
	    for file in $$(cat $(GRAM_STRAY_DIR)/$$store/unit.f); do \
	        [ -f $$file ] || { echo "GRAM_STRAY_RUNS FAIL: $$file of the unit bench's list is not in RTL_FILES"; exit 1; }; \
	    done; \
	    echo $(GRAM_STRAY_BENCH) | tr ' ' '\n' >> $(GRAM_STRAY_DIR)/$$store/unit.f; \
	done || exit 1; \
	for store in $(GRAM_STRAY_STORES); do \
	    for run in $(GRAM_STRAY_RUNS); do \
	        name=$${run%%:*}; \
	        runs=$$((runs + 1)); \
	        log=$(GRAM_STRAY_DIR)/$$store/$$name.log; \
	        status=0; \
	        $(call file_list_sim,gram_stray_tb,$(GRAM_STRAY_DIR)/$$store/unit.f) $$(echo $${run#*:} | tr ',' ' ') \
	            > $$log 2>&1 || status=1; \
	        summaries=$$(grep -a -c "^GRAM_STRAY PASS" $$log); \
	        cut=$$(sed -n 's/^GRAM_STRAY PASS .*, \([0-9][0-9]*\) cut off (.*/\1/p' $$log | head -1); \
	        owed=$$(sed -n 's/^GRAM_STRAY PASS .*, \([0-9][0-9]*\) owed at once,.*/\1/p' $$log | head -1); \
	        need_owed=1; \
	        case " $(GRAM_STRAY_TWO_OWED) " in *" $$store/$$name "*) need_owed=2 ;; esac; \
	        if [ $$status -ne 0 ] || [ $$summaries -ne 1 ] || [ -z "$$cut" ] || [ "$$cut" -eq 0 ] || \
	           [ -z "$$owed" ] || { [ $$need_owed -eq 2 ] && [ "$$owed" -lt 2 ]; } || \
	           ! grep -a -q "^PASS$$" $$log || grep -a -q -w -E "FAIL|FAILED" $$log; then \
	            grep -a -m 6 -w -E "FAIL|FAILED|ERROR" $$log; \
	            echo "GRAM_STRAY_RUNS FAIL: $$store, $$name, exit status $$status, $$summaries GRAM_STRAY PASS lines, $${cut:-no} reads cut off, $${owed:-no} answers owed at once (log $$log)"; \
	            failed=$$((failed + 1)); \
	        else \
	            cut_total=$$((cut_total + cut)); \
	            echo "PASS: $$store, $$name, $$cut cut off, $$owed owed at once"; \
	        fi; \
	    done; \
	done; \
	\
	expected=$$(( $(words $(GRAM_ABORT_RUNS)) + $(words $(GRAM_ABORT_UNIT_CYCLES)) + $(words $(GRAM_STRAY_STORES)) * $(words $(GRAM_STRAY_RUNS)) )); \
	if [ $$runs -ne $$expected ]; then \
	    echo "GRAM_STRAY_RUNS FAIL: $$runs runs, $$expected expected"; failed=$$((failed + 1)); \
	fi; \
	echo "$$failed failures in $$runs runs of the Gram stray-answer check, $$cut_total reads cut off"; \
	if [ $$failed -eq 0 ]; then echo "GRAM_STRAY_RUNS PASS"; else echo "GRAM_STRAY_RUNS FAIL"; fi; \
	[ $$failed -eq 0 ]
