include tools/targets_tools.mk

.PHONY: check-vt check-gating check-power check-recurrence check-utilization check-port-skew check-targets power-breakdown

# The checks read the layout files as they stand and never start a stage of the flow.
TARGETS_DIR = $(BUILD)/targets
STA_RUN = sta -no_splash -threads $(THREADS) -exit
OPENROAD_RUN = openroad -no_splash -threads $(THREADS) -exit

# NETLIST
# A netlist older than the database of its stage is stale, and a check on it stops.
NETLIST_DB = $(wildcard $(BUILD)/$(basename $(notdir $(NETLIST))).odb)

define netlist_is_current
	@test -f $(NETLIST) || { echo "FAIL: no netlist $(NETLIST) (make $(NETLIST) writes it)"; exit 1; }
	@test -z "$(NETLIST_DB)" || test $(NETLIST) -nt $(NETLIST_DB) || \
	    { echo "FAIL: $(NETLIST) is older than $(NETLIST_DB) (make $(NETLIST) writes it again)"; exit 1; }
endef

# SLVT SHARE
check-vt:
	$(netlist_is_current)
	python3 scripts/vt_share.py $(NETLIST)

# GATING SHARE
check-gating:
	$(netlist_is_current)
	env PLATFORM_DIR=$(PLATFORM_DIR) NETLIST=$(NETLIST) DESIGN=$(DESIGN) $(STA_RUN) scripts/gating_share.tcl

# FACTOR RECURRENCE
# The loop monitors are bound into the RTL, and each run prints the loops that they saw.
RECURRENCE_DIR = $(TARGETS_DIR)/recurrence
RECURRENCE_TESTS = workload extremes random

check-recurrence:
	@mkdir -p $(RECURRENCE_DIR)
	@for test in $(RECURRENCE_TESTS); do \
	    $(call target_rtl_sim,$(SIM_MODELS) $(RTL_FILES) tb/csi_engine_tb_pkg.sv tb/csi_engine_tb.sv \
	        tb/factor_loop_monitor.sv,+test=$$test) > $(RECURRENCE_DIR)/$$test.log 2>&1; \
	done; \
	python3 scripts/loop_bound.py $(addprefix $(RECURRENCE_DIR)/,$(addsuffix .log,$(RECURRENCE_TESTS)))

# STARTING UTILIZATION
FLOORPLAN_DEF ?= $(BUILD)/2_1_floorplan.def

check-utilization:
	env PLATFORM_DIR=$(PLATFORM_DIR) UTILIZATION_DEF=$(FLOORPLAN_DEF) $(OPENROAD_RUN) scripts/utilization.tcl

# PORT-REGISTER SKEW
# After the clock tree, before routing, the wires are estimated from placement.
CTS_DEF ?= $(BUILD)/4_cts.def
CTS_SPEF ?=

check-port-skew:
	env PLATFORM_DIR=$(PLATFORM_DIR) SKEW_DEF=$(CTS_DEF) SKEW_SPEF=$(CTS_SPEF) SDC_FILE=constraints/func.sdc \
	    $(OPENROAD_RUN) scripts/port_skew.tcl

# SPEED BINS
# One routed database serves a fast bin at the period of the functional SDC and a base bin at
# 941 ps. The base bin's constraints are the functional SDC with its period line alone changed.
FAST_PERIOD_PS := $(shell sed -n 's/^set core_period \([0-9][0-9]*\)$$/\1/p' constraints/func.sdc)
BASE_PERIOD_PS = 941
BASE_SDC = $(BUILD)/constraints/func_base.sdc
period_ns = $(shell awk 'BEGIN { printf "%.3f", $(1) / 1000.0 }')

$(BASE_SDC): constraints/func.sdc
	@mkdir -p $(@D)
	sed 's/^set core_period [0-9][0-9]*$$/set core_period $(BASE_PERIOD_PS)/' $< > $@.new
	@grep -q -x 'set core_period $(BASE_PERIOD_PS)' $@.new || { echo "FAIL: no period line in $<"; exit 1; }
	mv $@.new $@

# PERIOD AND PORT BUDGETS
.PHONY: check-period
check-period: $(BASE_SDC)
	python3 scripts/period_check.py --sdc constraints/func.sdc --base-sdc $(BASE_SDC)

# POWER
# The workload on the RTL places the load and idle windows. The netlist run dumps both, they are split
# apart, and each corner's session reads the netlist once and both windows in turn. The parasitics are
# those of the netlist's own stage, or estimated from its placement where it has none. The results
# are keyed to the content of the netlist and parasitics, so a rebuilt stage reruns them. Each bin
# has a folder of its own, and POWER_BIN selects it.
POWER_BIN ?= fast
POWER_PERIOD_PS_fast = $(FAST_PERIOD_PS)
POWER_PERIOD_PS_base = $(BASE_PERIOD_PS)
POWER_SDC_fast = constraints/func.sdc
POWER_SDC_base = $(BASE_SDC)
# The ratios are of full load, and the base bin's full load is held to release 1.2's at SS.
POWER_LIMITS_fast = --idle-limit 0.15 --partial-limit 0.50
POWER_LIMITS_base = --idle-limit 0.135 --partial-limit 0.50 --full-load-limit 1.10
ifeq ($(filter $(POWER_BIN),fast base),)
$(error POWER_BIN is fast or base, not $(POWER_BIN))
endif
POWER_PERIOD_PS = $(POWER_PERIOD_PS_$(POWER_BIN))
POWER_PERIOD_NS = $(call period_ns,$(POWER_PERIOD_PS))
POWER_SDC = $(POWER_SDC_$(POWER_BIN))
POWER_LIMITS = $(POWER_LIMITS_$(POWER_BIN))

POWER_STAGE = $(basename $(notdir $(NETLIST)))
POWER_DIR = $(TARGETS_DIR)/power/$(POWER_STAGE)/$(POWER_BIN)
SPEF ?= $(wildcard $(BUILD)/$(POWER_STAGE).spef)
DEF ?= $(BUILD)/$(POWER_STAGE).def
# Plusargs of the dump, for example +load_slices=8 +load_slice_ns=500 for slices of the load window.
POWER_SLICES ?=

# The period file changes only with the bin's period, so the runs start again only then.
$(POWER_DIR)/period.txt: FORCE
	@mkdir -p $(@D)
	@test -n "$(POWER_PERIOD_PS)" || { echo "FAIL: no period for the $(POWER_BIN) bin"; exit 1; }
	@echo $(POWER_PERIOD_PS) | cmp -s - $@ || echo $(POWER_PERIOD_PS) > $@

$(POWER_DIR)/windows.log: $(POWER_DIR)/period.txt $(RTL_FILES) tb/csi_engine_tb.sv tb/csi_engine_tb_pkg.sv
	$(call target_rtl_sim,$(SIM_MODELS) $(RTL_FILES) tb/csi_engine_tb_pkg.sv tb/csi_engine_tb.sv,+test=workload \
	    +period_ns=$(POWER_PERIOD_NS)) > $@.new 2>&1 || { tail -20 $@.new; exit 1; }
	mv $@.new $@

$(POWER_DIR)/netlist.key: FORCE
	$(netlist_is_current)
	$(call content_key,$(NETLIST))

$(POWER_DIR)/parasitics.key: FORCE
	$(call content_key,$(or $(SPEF),$(DEF)))

$(POWER_DIR)/activity.log: $(POWER_DIR)/windows.log $(POWER_DIR)/netlist.key $(CELL_MODELS) tb/power_window.sv
	rm -f $(POWER_DIR)/*.vcd $(POWER_DIR)/*.json $(POWER_DIR)/*.annotation $(POWER_DIR)/*.power
	$(call target_netlist_sim,$(CELL_MODELS) $(SIM_MODELS) $(NETLIST) tb/csi_engine_tb_pkg.sv tb/csi_engine_tb.sv \
	    tb/power_window.sv,+test=workload +period_ns=$(POWER_PERIOD_NS) +power_vcd=$(POWER_DIR)/activity.vcd \
	    $(POWER_SLICES) \
	    $$(sed -n 's/^FIGURE \(load_start_ns\|load_end_ns\|idle_start_ns\|idle_end_ns\) \([0-9]*\)$$/+\1=\2/p' $<)) \
	    > $@.new 2>&1 || { tail -20 $@.new; exit 1; }
	python3 scripts/split_vcd.py $(POWER_DIR)/activity.vcd \
	    $$(sed -n 's/^SLICE \([a-z]*\) \([0-9]*\) .*/$(subst /,\/,$(POWER_DIR))\/\1_\2.vcd/p' $@.new)
	rm $(POWER_DIR)/activity.vcd
	mv $@.new $@

$(POWER_DIR)/%.power: $(POWER_DIR)/activity.log $(POWER_DIR)/parasitics.key scripts/power.tcl $(POWER_SDC)
	env PLATFORM_DIR=$(PLATFORM_DIR) POWER_CORNER=$* POWER_NETLIST=$(NETLIST) POWER_SPEF=$(SPEF) POWER_DEF=$(DEF) \
	    SDC_FILE=$(POWER_SDC) POWER_SCOPE=csi_engine_tb/dut POWER_DIR=$(POWER_DIR) \
	    $(OPENROAD_RUN) scripts/power.tcl > $@.new 2>&1 || { tail -20 $@.new; exit 1; }
	mv $@.new $@

.PHONY: check-power-bin check-power-fast check-power-base
check-power-bin: $(POWER_DIR)/SS.power $(POWER_DIR)/TT.power
	python3 scripts/power_check.py --windows $(POWER_DIR)/windows.log --activity $(POWER_DIR)/activity.log \
	    --results $(POWER_DIR) --netlist $(NETLIST) --parasitics "$(or $(SPEF),estimated from the placement in $(DEF))" \
	    --bin $(POWER_BIN) --period-ns $(POWER_PERIOD_NS) $(POWER_LIMITS)

# The SS and TT sessions of a bin run side by side.
check-power-fast check-power-base: check-power-%:
	$(MAKE) --no-print-directory -j 2 check-power-bin POWER_BIN=$*

# The bins run in turn, and the second also after a failure of the first.
check-power:
	@failed=0; \
	for bin in fast base; do \
	    $(MAKE) --no-print-directory check-power-$$bin || { echo "=== check-power-$$bin failed"; failed=$$((failed + 1)); }; \
	done; \
	[ $$failed -eq 0 ]

# IDLE POWER BY CLASS
# The idle window's standard-cell power at SS on the routed database, by clock class, threshold, cell
# kind and unit. It reads the idle dump of the power check of the bin that POWER_BIN names.
BREAKDOWN_DIR = $(POWER_DIR)/breakdown

power-breakdown: $(POWER_DIR)/activity.log $(POWER_SDC)
	@mkdir -p $(BREAKDOWN_DIR)
	env PLATFORM_DIR=$(PLATFORM_DIR) POWER_CORNER=SS BREAKDOWN_DIR=$(BREAKDOWN_DIR) BREAKDOWN_DEF=$(DEF) \
	    BREAKDOWN_SPEF=$(SPEF) BREAKDOWN_VCD=$(POWER_DIR)/idle_0.vcd SDC_FILE=$(POWER_SDC) \
	    POWER_SCOPE=csi_engine_tb/dut $(OPENROAD_RUN) scripts/power_breakdown.tcl > $(BREAKDOWN_DIR)/log.txt 2>&1 \
	    || { tail -20 $(BREAKDOWN_DIR)/log.txt; exit 1; }
	python3 scripts/power_breakdown.py --classes $(BREAKDOWN_DIR)/classes.txt --instances $(BREAKDOWN_DIR)/SS_instances.txt \
	    | tee $(BREAKDOWN_DIR)/breakdown.txt

# REPORT TIME BY LANE COUNT
# The workload at the fast bin's period at 3 to 6 lanes, each within 160,000 / L cycles, and at the
# design's 3 lanes also within release 1.2's 49,000. The runs are independent, so make -j runs them
# side by side. A run's log keeps the simulator's exit status, so a failed run stays failed until a
# source changes.
LANE_DIR = $(BUILD)/lanes
LANE_COUNTS = 3 4 5 6
LANE_BUDGET = 160000
LANE_RELEASE_LIMIT = 3=49000
LANE_LOGS = $(foreach lanes,$(LANE_COUNTS),$(LANE_DIR)/workload_$(lanes).log)

$(LANE_DIR)/workload_%.log: $(LANE_RUN_FILES)
	@mkdir -p $(@D)
	@test -n "$(FAST_PERIOD_PS)" || { echo "FAIL: no period line in constraints/func.sdc"; exit 1; }
	$(call lane_rtl_sim,$*,+test=workload +period_ns=$(call period_ns,$(FAST_PERIOD_PS))) > $@.new 2>&1; \
	    echo "exit $$?" >> $@.new
	mv $@.new $@

.PHONY: check-lanes
check-lanes: $(LANE_LOGS)
	python3 scripts/lane_check.py --budget $(LANE_BUDGET) $(addprefix --limit ,$(LANE_RELEASE_LIMIT)) \
	    $(foreach lanes,$(LANE_COUNTS),$(lanes)=$(LANE_DIR)/workload_$(lanes).log)

# ALL TARGETS
# Every check runs, also after a failure, so that one call shows all that fails.
check-targets:
	@failed=0; \
	for target in check-period check-vt check-gating check-recurrence check-utilization check-port-skew \
	        check-power-fast check-power-base; do \
	    $(MAKE) --no-print-directory $$target || { echo "=== $$target failed"; failed=$$((failed + 1)); }; \
	done; \
	echo "$$failed target checks failed"; \
	[ $$failed -eq 0 ]

# SRAM CLOCKS
# Each macro's clock driver, insertion, slew, gate enable, read and hold figures on the routed
# database, at SS and at FF.
SRAM_CLOCK_STAGE ?= $(VIEW_STAGE)

.PHONY: sram-clock-report
sram-clock-report:
	@mkdir -p $(TARGETS_DIR) $(BUILD)/logs
	@for corner in ss ff; do \
	    env MODEL_CORNER=$$corner REPORT_DB=$(BUILD)/$(SRAM_CLOCK_STAGE).odb REPORT_SPEF=$(BUILD)/$(SRAM_CLOCK_STAGE).spef \
	        SDC_FILE=constraints/func.sdc $(LAYOUT_RUN) $(BUILD)/logs/sram_clocks_$$corner.log flow/sram_clocks.tcl \
	        > /dev/null || exit 1; \
	    echo "$(SRAM_CLOCK_STAGE) $$corner"; \
	    grep '^SRAM CLOCK' $(BUILD)/logs/sram_clocks_$$corner.log; \
	done | tee $(TARGETS_DIR)/sram_clocks.txt

# PERIOD STUDY
# A stage's database timed against the functional SDC by unit, check kind and slack, with the worst
# slack into each register bank that STUDY_BANKS matches.
STUDY_STAGE ?= $(BUILD)/8_vt
STUDY_OUT ?= $(TARGETS_DIR)/period_study/$(notdir $(STUDY_STAGE))
STUDY_BANKS ?= ^u_front\.u_(factor|mac_array|covariance)|^u_hypothesis\.g_engine\[0\]\.u_engine\.|^u_(gram|factor|metric)_store\.|^u_back\.u_formatter\.

.PHONY: period-study
period-study:
	@mkdir -p $(STUDY_OUT) $(BUILD)/logs
	env PLATFORM_DIR=$(PLATFORM_DIR) STUDY_STAGE=$(STUDY_STAGE) STUDY_OUT=$(STUDY_OUT) STUDY_BANKS='$(STUDY_BANKS)' \
	    SDC_FILE=constraints/func.sdc $(LAYOUT_RUN) $(BUILD)/logs/period_study.log scripts/period_study.tcl
	@cat $(STUDY_OUT)/summary.txt
