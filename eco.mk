# RELEASE 1.1 ECO
# The ECO starts from the release 1.0 database, which the stages above still build unchanged. Its
# RTL change and tests are the patches in eco/, applied in name order to a copy of rtl/ and tb/.
RELEASE_BUILD := build/$(DESIGN)
ECO_BUILD     := build/$(DESIGN)_eco
ECO_SOURCE    := $(ECO_BUILD)/source
ECO_PATCHES   := $(sort $(wildcard eco/*.patch))
RELEASE_RTL   := $(sort $(wildcard rtl/*.sv))
RELEASE_TB    := $(sort $(wildcard tb/*.sv tb/models/*.sv))
ECO_RTL_FILES := $(addprefix $(ECO_SOURCE)/,$(RELEASE_RTL))
ECO_MAKE       = $(MAKE) --no-print-directory BUILD=$(ECO_BUILD) RTL_FILES="$(ECO_RTL_FILES)"

.PHONY: eco-source eco-synth eco-place eco-route eco-gds eco-views

# PATCHED COPY
$(ECO_SOURCE).key: FORCE
	$(call content_key,$(RELEASE_RTL) $(RELEASE_TB) $(ECO_PATCHES))

$(ECO_SOURCE)/patched: $(ECO_SOURCE).key
	rm -rf $(ECO_SOURCE)
	mkdir -p $(ECO_SOURCE)
	cp -r rtl tb $(ECO_SOURCE)/
	for patch in $(ECO_PATCHES); do patch -s -d $(ECO_SOURCE) -p1 < $$patch || exit 1; done
	ls $(ECO_PATCHES) > $@

eco-source: $(ECO_SOURCE)/patched

# SYNTHESIS OF THE PATCHED RTL
# Its netlist is the reference from which the ECO takes the new cells and their connections.
eco-synth: eco-source
	$(ECO_MAKE) $(ECO_BUILD)/synth.v

# NEW CELLS AND THEIR CONES
$(ECO_BUILD)/9_0_edits.key: FORCE
	$(call content_key,$(ECO_BUILD)/synth.v $(RELEASE_BUILD)/8_vt.v flow/eco_cones.py)

$(ECO_BUILD)/9_0_edits.tcl: $(ECO_BUILD)/9_0_edits.key
	python3 flow/eco_cones.py $(ECO_BUILD)/synth.v $(RELEASE_BUILD)/8_vt.v --output $@

# GATE PLACEMENT
# The release database and its own parasitics, from the threshold swap. The new cells are placed
# with every cell of the release held, and routed globally.
ECO_LAYOUT = env SDC_FILE=constraints/func.sdc RELEASE_DB=$(RELEASE_BUILD)/8_vt RESULTS_DIR=$(ECO_BUILD) \
             REPORTS_DIR=$(ECO_BUILD)/reports ECO_EDITS=$(ECO_BUILD)/9_0_edits.tcl

$(ECO_BUILD)/9_1_eco_place.key: $(ECO_BUILD)/9_0_edits.tcl FORCE
	$(call content_key,$< $(RELEASE_BUILD)/8_vt.odb $(RELEASE_BUILD)/8_vt.spef flow/eco_place.tcl $(LATE_SCRIPTS) \
	    constraints/func.sdc)

$(ECO_BUILD)/9_1_eco_place.odb: $(ECO_BUILD)/9_1_eco_place.key
	@mkdir -p $(ECO_BUILD)/logs $(ECO_BUILD)/reports
	$(ECO_LAYOUT) $(LAYOUT_RUN) $(ECO_BUILD)/logs/9_1_eco_place.log flow/eco_place.tcl

eco-place: eco-synth
	$(MAKE) --no-print-directory $(ECO_BUILD)/9_1_eco_place.odb

# ROUTING, REPAIR AND FILL
$(ECO_BUILD)/9_eco.key: $(ECO_BUILD)/9_1_eco_place.odb FORCE
	$(call content_key,$< flow/eco_route.tcl $(LATE_SCRIPTS) constraints/func.sdc)

$(ECO_BUILD)/9_eco.odb: $(ECO_BUILD)/9_eco.key
	@mkdir -p $(ECO_BUILD)/logs $(ECO_BUILD)/reports
	$(ECO_LAYOUT) $(ROUTE_RUN) $(ECO_BUILD)/logs/9_eco.log flow/eco_route.tcl

$(ECO_BUILD)/9_eco.def $(ECO_BUILD)/9_eco.v $(ECO_BUILD)/9_eco.spef $(ECO_BUILD)/9_eco.sdc: $(ECO_BUILD)/9_eco.odb

eco-route: eco-place
	$(MAKE) --no-print-directory $(ECO_BUILD)/9_eco.odb

# GDS
$(ECO_BUILD)/9_gds.key: $(ECO_BUILD)/9_eco.odb FORCE
	$(call content_key,$(ECO_BUILD)/9_eco.def flow/gds.py $(GDS_LEFS) $(GDS_CELLS))

$(ECO_BUILD)/9_eco.gds: $(ECO_BUILD)/9_gds.key
	env GDS_DEF=$(ECO_BUILD)/9_eco.def GDS_OUT=$@ GDS_LEFS="$(GDS_LEFS)" GDS_CELLS="$(GDS_CELLS)" \
	    GDS_ALLOW_EMPTY='fakeram_.*' $(PYTHON_EXE) flow/gds.py > $(ECO_BUILD)/logs/9_gds.log 2>&1

eco-gds: eco-route
	$(MAKE) --no-print-directory $(ECO_BUILD)/9_eco.gds

# HAND-OFF VIEWS
# The rules of the release's views, run on the ECO's folder and stage.
ECO_STAGE = 9_eco
ECO_VIEWS = $(ECO_MAKE) VIEW_STAGE=$(ECO_STAGE)

eco-views: eco-gds
	$(ECO_VIEWS) lef lib netlist spef sdc

# PROJECT CHECKS OF THE ECO
# The release's checks, on the patched RTL and the ECO's netlist, parasitics and views. The
# floorplan is the release's, which the ECO keeps. The ECO's netlist is the release's with the
# gates added, so the prover's hints come from the release's synthesis, while its reference is the
# patched RTL.
ECO_NETLIST = $(ECO_BUILD)/netlists/$(ECO_STAGE).v
ECO_CHECK = $(ECO_VIEWS) NETLIST=$(ECO_NETLIST) PLACED_NETLIST=$(ECO_NETLIST) EQUIVALENCE_NETLIST=$(ECO_NETLIST) \
            EQUIVALENCE_HINT_RTL="$(RELEASE_RTL)" EQUIVALENCE_HINT_SYNTH=$(RELEASE_BUILD)/synth.v \
            FLOORPLAN_DEF=$(RELEASE_BUILD)/2_1_floorplan.def CTS_DEF=$(ECO_BUILD)/$(ECO_STAGE).def \
            CTS_SPEF=$(ECO_BUILD)/$(ECO_STAGE).spef
ECO_CHECK_TARGETS = scan-check reset-check reset-check-netlist equivalence check-targets check-views \
                    check-report-gate check-sram-clocks

.PHONY: eco-checks check-eco-views eco-place-report check-sram-clocks

eco-checks:
	@failed=0; \
	for target in $(ECO_CHECK_TARGETS); do \
	    $(ECO_CHECK) $$target || { echo "=== eco $$target failed"; failed=$$((failed + 1)); }; \
	done; \
	$(MAKE) --no-print-directory check-eco-views || { echo "=== check-eco-views failed"; failed=$$((failed + 1)); }; \
	echo "$$failed ECO checks failed"; \
	[ $$failed -eq 0 ]

# MACRO CLOCKS IN THE BENCH
# Every run of the bench on the patched RTL, with the checker that the ECO's patches add bound into
# each store wrapper. It runs from the top folder, outside the ECO's sub-make.
BENCH_RUNS := $(shell python3 -c "import json; print(' '.join(a.replace(' ', ',') for a in json.load(open('design.json'))['bench']['plusargs']))")
SRAM_CLOCK_DIR = $(ECO_BUILD)/sram_clock_check

check-sram-clocks: eco-source
	@mkdir -p $(SRAM_CLOCK_DIR)
	@failed=0; \
	for run in $(BENCH_RUNS); do \
	    log=$(SRAM_CLOCK_DIR)/$$(echo $$run | tr -c 'a-z0-9\n' '_').log; \
	    status=0; \
	    $(call target_rtl_sim,$(SIM_MODELS) $(ECO_RTL_FILES) $(ECO_SOURCE)/tb/csi_engine_tb_pkg.sv \
	        $(ECO_SOURCE)/tb/csi_engine_tb.sv $(ECO_SOURCE)/tb/sram_clock_check.sv,$$(echo $$run | tr ',' ' ')) \
	        > $$log 2>&1 || status=1; \
	    if [ $$status -ne 0 ] || ! grep -q "^BENCH PASS" $$log || grep -q "SRAM_CLOCK FAIL" $$log; then \
	        grep -a -m 4 "SRAM_CLOCK FAIL" $$log; echo "FAIL: $$run (log $$log)"; failed=$$((failed + 1)); \
	    else \
	        echo "PASS: $$run, $$(grep -c '^SRAM_CLOCK PASS' $$log) macros"; \
	    fi; \
	done; \
	grep -h "^SRAM_CLOCK PASS" $(SRAM_CLOCK_DIR)/_test_workload.log 2>/dev/null; \
	echo "$$failed bench runs failed the SRAM clock check"; \
	[ $$failed -eq 0 ]

# The ECO leaves the abstract as it was, and moves no port arc of the timing models by more than the
# view comparisons allow. Each model of the ECO is read against the release block's port timing.
check-eco-views:
	@status=0; \
	if cmp $(RELEASE_BUILD)/$(DESIGN).lef $(ECO_BUILD)/$(DESIGN).lef; then \
	    echo "PASS: the ECO's LEF equals the release's"; \
	else echo "FAIL: the ECO's LEF differs from the release's"; status=1; fi; \
	for corner in ss ff; do \
	    python3 scripts/model_check.py --liberty $(ECO_BUILD)/$(DESIGN)_$$corner.lib \
	        --ports $(RELEASE_BUILD)/views_check/$$corner.ports --design $(DESIGN) --corner $$corner \
	        --sdc constraints/func.sdc || status=1; \
	done; \
	exit $$status

# FIRST PLACEMENT OF THE GATES
# Each macro's clock, enable, read and hold figures at SS and at FF, with the release's parasitics
# for the nets that the ECO left alone.
eco-place-report:
	@mkdir -p $(ECO_BUILD)/reports
	@for corner in ss ff; do \
	    for stage in $(RELEASE_BUILD)/8_vt $(ECO_BUILD)/9_1_eco_place $(ECO_BUILD)/9_eco; do \
	        test -f $$stage.odb || continue; \
	        spef=$$stage.spef; test -f $$spef || spef=$(RELEASE_BUILD)/8_vt.spef; \
	        env MODEL_CORNER=$$corner REPORT_DB=$$stage.odb REPORT_SPEF=$$spef SDC_FILE=constraints/func.sdc \
	            $(LAYOUT_RUN) $(ECO_BUILD)/logs/sram_clocks_$$(basename $$stage)_$$corner.log flow/sram_clocks.tcl \
	            > /dev/null || exit 1; \
	        echo "$$(basename $$stage) $$corner"; \
	        grep '^SRAM CLOCK' $(ECO_BUILD)/logs/sram_clocks_$$(basename $$stage)_$$corner.log; \
	    done; \
	done | tee $(ECO_BUILD)/reports/sram_clocks.txt

# PICTURE
.PHONY: eco-picture
eco-picture: $(ECO_BUILD)/$(ECO_STAGE).odb
	env QT_QPA_PLATFORM=offscreen PICTURE_DEF=$(ECO_BUILD)/$(ECO_STAGE).def PICTURE_POWER=0 PICTURE_RESOLUTION=0.15 \
	    PICTURE_PNG=$(ECO_BUILD)/csi_engine_routed.png openroad -no_splash -exit flow/picture.tcl
