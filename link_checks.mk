.PHONY: check-report-link

# REPORT LINK UNDER BACKPRESSURE
# The locked bench's backpressure run on the RTL. rpt_ready stays low for long stretches and rises
# for one to three cycles, so a hold-or-advance select that lags the pin repeats or loses a beat.
# Only a run that ends with the bench's own verdict counts, so a build error or a crash shows as a
# failure without the fault's word.
REPORT_LINK_LOG = $(BUILD)/report_link/backpressure.log

check-report-link:
	@mkdir -p $(dir $(REPORT_LINK_LOG))
	@status=0; \
	$(call target_rtl_sim,$(SIM_MODELS) $(RTL_FILES) tb/csi_engine_tb_pkg.sv tb/csi_engine_tb.sv, \
	    +test=backpressure) > $(REPORT_LINK_LOG) 2>&1 || status=1; \
	grep -a -m 12 " FAILED " $(REPORT_LINK_LOG); \
	grep -a "^summary:" $(REPORT_LINK_LOG); \
	if [ $$status -eq 0 ] && grep -a -q "^BENCH PASS" $(REPORT_LINK_LOG); then \
	    echo "PASS: report link check, every beat taken once and in order under backpressure"; \
	elif grep -a -q "^BENCH FAIL" $(REPORT_LINK_LOG); then \
	    echo "REPORT_LINK FAIL: the backpressure run failed (log $(REPORT_LINK_LOG))"; exit 1; \
	else \
	    echo "FAIL: the backpressure run ended without a verdict (log $(REPORT_LINK_LOG))"; exit 1; \
	fi
