# RELEASE 1.4 ECO
# The ECO starts from the base's routed database, which the stages above build from the RTL in rtl/.
# Its RTL change is the patch in eco/, applied to a copy, and the ECO itself changes metal and vias
# alone, on spare cells that the base placed.
BASE_BUILD    := build/$(DESIGN)
ECO_BUILD     := build/$(DESIGN)_eco
ECO_SOURCE    := $(ECO_BUILD)/source
ECO_PATCHES   := $(sort $(wildcard eco/*.patch))
BASE_RTL      := $(sort $(wildcard rtl/*.sv))
ECO_RTL_FILES := $(addprefix $(ECO_SOURCE)/,$(BASE_RTL))
ECO_STAGE      = 9_eco
ECO_MAKE       = $(MAKE) --no-print-directory BUILD=$(ECO_BUILD) RTL_FILES="$(ECO_RTL_FILES)" VIEW_STAGE=$(ECO_STAGE)

.PHONY: eco-source eco-synth eco-route eco-gds eco-views eco-checks check-eco-views eco-record eco-picture

# PATCHED COPY
# The ECO's design description is the base's with the RTL taken from the copy.
$(ECO_SOURCE).key: FORCE
	$(call content_key,$(BASE_RTL) design.json $(ECO_PATCHES))

$(ECO_SOURCE)/patched: $(ECO_SOURCE).key
	rm -rf $(ECO_SOURCE)
	mkdir -p $(ECO_SOURCE)
	cp -r rtl $(ECO_SOURCE)/
	for patch in $(ECO_PATCHES); do patch -s -d $(ECO_SOURCE) -p1 < $$patch || exit 1; done
	python3 -c "import json, sys; d = json.load(open('design.json')); \
	    d['files'] = ['$(ECO_SOURCE)/' + f if f.startswith('rtl/') else f for f in d['files']]; \
	    json.dump(d, open('$(ECO_BUILD)/design.json', 'w'), indent=2)"
	ls $(ECO_PATCHES) > $@

eco-source: $(ECO_SOURCE)/patched

# SYNTHESIS OF THE PATCHED RTL
# Sign-off's equivalence check compares the ECO's netlist with this one.
eco-synth: eco-source
	$(ECO_MAKE) $(ECO_BUILD)/synth.v

# METAL-ONLY CHANGE
# The base's database after the threshold swap, with its own parasitics.
$(ECO_BUILD)/9_eco.key: $(BASE_BUILD)/8_vt.odb FORCE
	$(call content_key,$(BASE_BUILD)/8_vt.odb $(BASE_BUILD)/8_vt.spef flow/eco_metal.tcl $(LATE_SCRIPTS) \
	    constraints/func.sdc)

$(ECO_BUILD)/9_eco.odb: $(ECO_BUILD)/9_eco.key
	@mkdir -p $(ECO_BUILD)/logs $(ECO_BUILD)/reports
	env SDC_FILE=constraints/func.sdc BASE_DB=$(BASE_BUILD)/8_vt RESULTS_DIR=$(ECO_BUILD) \
	    REPORTS_DIR=$(ECO_BUILD)/reports $(ROUTE_RUN) $(ECO_BUILD)/logs/9_eco.log flow/eco_metal.tcl

$(ECO_BUILD)/9_eco.def $(ECO_BUILD)/9_eco.v $(ECO_BUILD)/9_eco.spef $(ECO_BUILD)/9_eco.sdc: $(ECO_BUILD)/9_eco.odb

eco-route: eco-synth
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
# The rules of the base's views, on the ECO's folder and stage.
eco-views: eco-gds
	$(ECO_MAKE) lef lib netlist spef sdc

# CHANGE RECORD
# Cells used, nets rerouted, shapes changed by layer and the DRC windows that those shapes touch,
# from the base's and the ECO's DEF, and the windows judged by each DRC run of the ECO's sign-off.
ECO_DRC_RUNS = $(wildcard build/signoff/$(DESIGN)_eco/drc build/signoff/$(DESIGN)_eco_drc_seed*/drc)

eco-record:
	python3 scripts/eco_record.py --base $(BASE_BUILD)/8_vt.def --eco $(ECO_BUILD)/9_eco.def \
	    --changes $(ECO_BUILD)/reports/9_eco_changes.txt $(addprefix --drc ,$(ECO_DRC_RUNS)) \
	    --output $(ECO_BUILD)/reports/9_eco_record.txt

# PROJECT CHECKS OF THE ECO
# The base's checks, on the patched RTL and the ECO's netlist, parasitics and views. The floorplan
# is the base's, which the ECO keeps. The prover's hints come from the synthesis of the patched RTL.
# It found no relation for the spare flops under their own names and ended without an answer (exit 2
# after 308 s), so its copy of the netlist names each spare flop that the ECO took after the register
# of the patched RTL that it holds, as the ECO stage records them.
ECO_NETLIST = $(ECO_BUILD)/netlists/$(ECO_STAGE).v
ECO_NAMED_NETLIST = $(ECO_BUILD)/netlists/$(ECO_STAGE)_registers.v

$(ECO_NAMED_NETLIST): $(ECO_NETLIST) $(ECO_BUILD)/9_eco.odb
	python3 tests/register_names.py $(ECO_NETLIST) $@ --changes $(ECO_BUILD)/reports/9_eco_changes.txt

ECO_CHECK = $(ECO_MAKE) NETLIST=$(ECO_NETLIST) PLACED_NETLIST=$(ECO_NETLIST) EQUIVALENCE_NETLIST=$(ECO_NAMED_NETLIST) \
            EQUIVALENCE_HINT_RTL="$(ECO_RTL_FILES)" EQUIVALENCE_HINT_SYNTH=$(ECO_BUILD)/synth.v \
            FLOORPLAN_DEF=$(BASE_BUILD)/2_1_floorplan.def CTS_DEF=$(ECO_BUILD)/$(ECO_STAGE).def \
            CTS_SPEF=$(ECO_BUILD)/$(ECO_STAGE).spef
ECO_CHECK_TARGETS = scan-check reset-check reset-check-netlist equivalence check-targets check-lanes check-views \
                    check-release-views check-report-link check-survivors check-gram-abort-eco check-report-gate \
                    check-root-gate check-sram-gates check-idle-wake

eco-checks:
	@failed=0; \
	for target in $(ECO_CHECK_TARGETS); do \
	    $(ECO_CHECK) $$target || { echo "=== eco $$target failed"; failed=$$((failed + 1)); }; \
	done; \
	$(MAKE) --no-print-directory check-eco-views || { echo "=== check-eco-views failed"; failed=$$((failed + 1)); }; \
	$(MAKE) --no-print-directory eco-record || { echo "=== eco-record failed"; failed=$$((failed + 1)); }; \
	echo "$$failed ECO checks failed"; \
	[ $$failed -eq 0 ]

# A metal-only change leaves the abstract as it was, and the base's LEF is release 1.3's.
check-eco-views:
	@status=0; \
	if cmp $(BASE_BUILD)/$(DESIGN).lef $(ECO_BUILD)/$(DESIGN).lef; then \
	    echo "PASS: the ECO's LEF equals the base's"; \
	else echo "FAIL: the ECO's LEF differs from the base's"; status=1; fi; \
	exit $$status

# PICTURE
# The routed ECO with the spare clusters highlighted, at the size of the README's picture.
eco-picture: $(ECO_BUILD)/$(ECO_STAGE).odb
	env QT_QPA_PLATFORM=offscreen PICTURE_DEF=$(ECO_BUILD)/$(ECO_STAGE).def PICTURE_POWER=0 PICTURE_RESOLUTION=0.347 \
	    PICTURE_HIGHLIGHT='spare_c*' PICTURE_PNG=$(ECO_BUILD)/csi_engine_routed.png openroad -no_splash -exit flow/picture.tcl

# The stray-answer check reads the patched copy.
check-gram-abort-eco: $(ECO_SOURCE)/patched
