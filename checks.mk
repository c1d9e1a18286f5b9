include tools/verify.mk

.PHONY: scan-check reset-check reset-check-netlist equivalence
.PHONY: ci ci-model ci-units ci-reset ci-signoff ci-flow ci-equivalence ci-early ci-floorplan

SIM_MODELS = $(sort $(wildcard tb/models/*.sv))

# CELL MODELS
CELL_MODELS = $(BUILD)/verify/cells.v

$(CELL_MODELS): tools/verify.mk
	@mkdir -p $(@D)
	$(CELL_MODELS_RUN) $@

# NETLISTS OF LAYOUT STAGES
# Stage databases are numbered in flow order, so the last name is the latest stage. These netlists
# leave out taps and fill, and stand apart from those that the flow writes.
NETLIST_DIR = $(BUILD)/netlists
LATEST_STAGE = $(or $(lastword $(sort $(wildcard $(BUILD)/[0-9]_*.odb))),$(BUILD)/3_2_place.odb)
PLACED_NETLIST = $(NETLIST_DIR)/3_2_place.v
NETLIST ?= $(NETLIST_DIR)/$(notdir $(LATEST_STAGE:.odb=.v))

$(NETLIST_DIR)/%.v: $(BUILD)/%.odb
	@mkdir -p $(@D) $(BUILD)/logs
	env NETLIST_DB=$< NETLIST_FILE=$@ $(LAYOUT_RUN) $(BUILD)/logs/$*_netlist.log tests/write_netlist.tcl

# SCAN SHIFT
# The chain file holds each chain's length and inversion parity as read from the netlist. The
# simulation runs even when the netlist check fails, so that both results are seen.
SCAN_DIR = $(BUILD)/scan_check

scan-check: $(NETLIST) $(CELL_MODELS)
	@mkdir -p $(SCAN_DIR)
	@rm -f $(SCAN_DIR)/chains.txt
	@status=0; \
	python3 tests/scan_chains.py $(NETLIST) --models $(CELL_MODELS) $(SIM_MODELS) --settings flow/settings.tcl \
	    --output $(SCAN_DIR)/chains.txt || status=1; \
	$(call netlist_sim,scan_shift_tb,$(CELL_MODELS) $(SIM_MODELS) $(NETLIST) tb/scan_shift_tb.sv) \
	    +chains=$(SCAN_DIR)/chains.txt || status=1; \
	exit $$status

# FOUR-STATE RESET
reset-check:
	$(call rtl_sim,reset_check_tb,$(SIM_MODELS) $(RTL_FILES) tb/reset_check_tb.sv)

reset-check-netlist: $(BUILD)/synth.v $(PLACED_NETLIST) $(CELL_MODELS)
	@status=0; \
	for netlist in $(BUILD)/synth.v $(PLACED_NETLIST); do \
	    echo "reset check of $$netlist"; \
	    $(call netlist_sim,reset_check_tb,$(CELL_MODELS) $(SIM_MODELS) $$netlist tb/reset_check_tb.sv) || status=1; \
	done; \
	exit $$status

# EQUIVALENCE
# The prover refuses paths through symbolic links and inputs in its own folder, so it runs in the
# real folder behind build/ with every input one folder below. Its hints are the inner stages of a
# second synthesis run, which must give the netlist that the layout started from byte for byte.
EQUIVALENCE_DIR = $(BUILD)/equivalence
EQUIVALENCE_NETLIST ?= $(PLACED_NETLIST)
EQUIVALENCE_HINT_RTL ?= $(RTL_FILES)
EQUIVALENCE_HINT_SYNTH ?= $(BUILD)/synth.v

equivalence: $(EQUIVALENCE_HINT_SYNTH) $(EQUIVALENCE_NETLIST)
	rm -rf $(EQUIVALENCE_DIR)
	mkdir -p $(EQUIVALENCE_DIR)/inputs/libraries $(EQUIVALENCE_DIR)/synthesis
	env SYNTH_NETLIST=$(EQUIVALENCE_DIR)/synthesis/synth.v SYNTH_REPORTS=$(EQUIVALENCE_DIR)/synthesis \
	    SYNTH_STAGES=$(EQUIVALENCE_DIR)/inputs/stages THREADS=$(THREADS) SYNTH_EFFORT=$(SYNTH_EFFORT) \
	    RTL_FILES="$(EQUIVALENCE_HINT_RTL)" SDC_FILE=constraints/func.sdc \
	    $(STAGES_RUN) > $(EQUIVALENCE_DIR)/synthesis/synth.log 2>&1
	cmp $(EQUIVALENCE_DIR)/synthesis/synth.v $(EQUIVALENCE_HINT_SYNTH)
	$(REFERENCE_RUN) --findings $(EQUIVALENCE_DIR)/inputs/findings.txt -o $(EQUIVALENCE_DIR)/inputs/reference.v $(RTL_FILES)
	python3 tests/remove_ports.py $(EQUIVALENCE_NETLIST) $(EQUIVALENCE_DIR)/inputs/netlist.v --top $(DESIGN) --port scan_out
	for library in $(CELL_LIBRARIES) $(MACRO_LIBRARIES); do \
	    case $$library in \
	        *.gz) gunzip -c $$library > $(EQUIVALENCE_DIR)/inputs/libraries/$$(basename $$library .gz) ;; \
	        *) cp $$library $(EQUIVALENCE_DIR)/inputs/libraries/ ;; \
	    esac; \
	done
	cd "$$(readlink -f $(EQUIVALENCE_DIR))" && start=$$(date +%s) && status=0 && \
	    { $(EQUIV_RUN) $(CURDIR)/$(EQUIVALENCE_JOB) || status=$$?; } && \
	    echo "equivalence: exit $$status after $$(( $$(date +%s) - start )) s" && exit $$status

# The final netlist, after the tree, repair, routing and the threshold swap, against the RTL.
.PHONY: equivalence-final
equivalence-final:
	$(MAKE) --no-print-directory equivalence EQUIVALENCE_NETLIST=$(NETLIST_DIR)/8_vt.v

# CI
# Every target runs, also after a failure, so that one run shows all that fails. Sign-off's function
# checks, the longest, run beside the rest in a log of their own, which is printed once they end.
CI_TARGETS = ci-model ci-units ci-survivors check-gram-abort check-gram-stray check-early-last check-short-cfg-reset check-late-withdraw ci-reset ci-flow ci-equivalence ci-early ci-floorplan
CI_BACKGROUND = ci-signoff
CI_BACKGROUND_LOG = build/ci_signoff.log
CI_SIGNOFF_JOBS ?= 6

ci:
	@mkdir -p $(dir $(CI_BACKGROUND_LOG)); \
	$(MAKE) --no-print-directory $(CI_BACKGROUND) > $(CI_BACKGROUND_LOG) 2>&1 & background=$$!; \
	passed=0; failed=0; \
	for target in $(CI_TARGETS); do \
	    echo "=== $$target"; \
	    if $(MAKE) --no-print-directory $$target; then passed=$$((passed + 1)); \
	    else failed=$$((failed + 1)); echo "=== $$target failed"; fi; \
	done; \
	echo "=== $(CI_BACKGROUND) (run beside the others)"; \
	if wait $$background; then status=0; else status=1; fi; \
	cat $(CI_BACKGROUND_LOG); \
	if [ $$status -eq 0 ]; then passed=$$((passed + 1)); \
	else failed=$$((failed + 1)); echo "=== $(CI_BACKGROUND) failed"; fi; \
	echo "$$passed passed, $$failed failed"; \
	[ $$failed -eq 0 ]

ci-model:
	python3 -m pytest -p no:cacheprovider -q model

# A file list that another list includes is not a bench. A bench's top is the testbench file that
# its list names, or else the list's own name with _tb.
UNIT_LISTS = $(sort $(wildcard tests/units/*.f))
UNIT_INCLUDED = $(sort $(foreach list,$(UNIT_LISTS),$(shell sed -n 's/^-f[[:space:]]*//p' $(list))))
UNIT_BENCHES = $(filter-out $(UNIT_INCLUDED),$(UNIT_LISTS))
unit_top = $(or $(basename $(notdir $(firstword $(shell grep -E '_tb\.sv$$' $(1))))),$(basename $(notdir $(1)))_tb)
UNIT_LOGS = $(BUILD)/units

ci-units:
	@mkdir -p $(UNIT_LOGS)
	@status=0; \
	$(foreach list,$(UNIT_BENCHES), \
	    if $(call file_list_sim,$(call unit_top,$(list)),$(list)) > $(UNIT_LOGS)/$(notdir $(list:.f=.log)) 2>&1; \
	    then echo "PASS $(list)"; \
	    else echo "FAIL $(list)"; tail -20 $(UNIT_LOGS)/$(notdir $(list:.f=.log)); status=1; fi;) \
	exit $$status

ci-reset: reset-check

ci-survivors: check-survivors

ci-signoff:
	signoff run signoff/csi_engine.toml --only lock,design,bench,coverage,mutants --out build/signoff_ci -j $(CI_SIGNOFF_JOBS)

ci-flow:
	$(MAKE) place

ci-equivalence: equivalence

ci-early: $(BUILD)/3_2_place.odb
	signoff run signoff/csi_engine.toml --early $(BUILD)/3_2_place.def --out build/signoff_early -j 8

# The period check reads the constraints alone and takes a second.
ci-floorplan:
	@status=0; \
	$(MAKE) --no-print-directory check-floorplan || status=1; \
	$(MAKE) --no-print-directory check-period || status=1; \
	exit $$status

# SIGN-OFF
# Everything from a clean checkout: the layout to GDS and its views, then the sign-off command and
# the project's own checks side by side, which the machine's memory allows. Every step runs, also
# after a failure, and the count closes the run. SIGNOFF_ARGS=--record renews runs/signoff.csv.
SIGNOFF_ARGS ?=
SIGNOFF_JOBS ?= 4
RELEASE_CHECK_TARGETS = scan-check reset-check reset-check-netlist equivalence equivalence-final check-targets check-lanes check-views \
                        check-release-views check-report-link check-survivors check-gram-abort check-gram-stray check-early-last \
                        check-short-cfg-reset check-late-withdraw check-report-gate check-root-gate check-sram-gates check-idle-wake check-floorplan

# Under make -n the second line only prints the sign-off command, because a line that names MAKE
# runs even then.
DRY_RUN = $(findstring n,$(filter-out --%,$(firstword -$(MAKEFLAGS))))
SIGNOFF_RUN = signoff run signoff/csi_engine.toml --out build/signoff/$(DESIGN) -j $(SIGNOFF_JOBS) $(SIGNOFF_ARGS)

.PHONY: signoff
signoff:
	$(MAKE) gds views
	@$(if $(DRY_RUN),echo "$(SIGNOFF_RUN)"; echo "then make $(RELEASE_CHECK_TARGETS)"; exit 0;) \
	status=0; \
	$(SIGNOFF_RUN) > build/signoff_$(DESIGN).log 2>&1 & run=$$!; \
	failed=0; \
	for target in $(RELEASE_CHECK_TARGETS); do \
	    $(MAKE) $$target || { echo "=== $$target failed"; failed=$$((failed + 1)); }; \
	done; \
	wait $$run || { echo "=== sign-off failed"; status=1; }; \
	tail -3 build/signoff_$(DESIGN).log; \
	echo "$$failed project checks failed"; \
	[ $$failed -eq 0 ] || status=1; \
	exit $$status

# REPORT CONTROLLER'S GATE AT IDLE
# The workload with the checker bound into the report controller. Sign-off runs the same checker as
# an extra bench, inside its coverage and mutants checks.
REPORT_GATE_LOG = $(BUILD)/report_gate/workload.log

.PHONY: check-report-gate
check-report-gate:
	@mkdir -p $(dir $(REPORT_GATE_LOG))
	@status=0; \
	$(call target_rtl_sim,$(SIM_MODELS) $(RTL_FILES) tb/csi_engine_tb_pkg.sv tb/csi_engine_tb.sv \
	    tests/checkers/report_gate_check.sv,+test=workload) > $(REPORT_GATE_LOG) 2>&1 || status=1; \
	grep -a -E "^REPORT_GATE|REPORT_GATE FAIL" $(REPORT_GATE_LOG) | head -12; \
	if [ $$status -ne 0 ] || ! grep -q "^BENCH PASS" $(REPORT_GATE_LOG) || grep -q "REPORT_GATE FAIL" $(REPORT_GATE_LOG); then \
	    echo "FAIL: report gate check (log $(REPORT_GATE_LOG))"; exit 1; \
	fi; \
	echo "PASS: report gate check, the report controller's unit gate is shut from the last report to the end of the idle window"
