DESIGN       := csi_engine
FLOW_HOME    ?= /opt/orfs/flow
PLATFORM_DIR ?= $(FLOW_HOME)/platforms/asap7
BUILD        ?= build/$(DESIGN)
RTL_FILES    ?= $(sort $(wildcard rtl/*.sv))

include tools/tools.mk
include tools/lanes.mk
-include checks.mk
-include targets.mk
-include views.mk
-include gate_checks.mk
-include idle_checks.mk
-include link_checks.mk
-include survivor_checks.mk
include gram_checks.mk
include gram_stray_checks.mk
include stream_checks.mk
include cfg_reset_checks.mk

export DESIGN PLATFORM_DIR

.PHONY: synth floorplan place cts route final vt gds eco lef lib netlist spef sdc views FORCE
FORCE:

# CONTENT KEYS
# A stage reruns only when the key of its inputs changes content. The key file is rewritten only
# then, so an edit that leaves the bytes as they were, or a rebuilt input with equal content,
# reruns nothing.
define content_key
	@mkdir -p $(@D)
	@sha256sum $(1) > $@.inputs
	@echo "$(TOOL_VERSIONS) $(2)" >> $@.inputs
	@sha256sum < $@.inputs > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi
endef

LAYOUT_SCRIPTS := flow/settings.tcl flow/libraries.tcl

# SYNTHESIS
$(BUILD)/synth.key: FORCE
	$(call content_key,$(RTL_FILES) tools/synth.tcl constraints/func.sdc,$(SYNTH_EFFORT) $(RTL_FILES))

$(BUILD)/synth.v: $(BUILD)/synth.key
	@mkdir -p $(BUILD)/logs $(BUILD)/reports
	env SYNTH_NETLIST=$@ SYNTH_REPORTS=$(BUILD)/reports THREADS=$(THREADS) SYNTH_EFFORT=$(SYNTH_EFFORT) \
	    RTL_FILES="$(RTL_FILES)" SDC_FILE=constraints/func.sdc \
	    $(SYNTH_RUN) > $(BUILD)/logs/synth.log 2>&1

synth: $(BUILD)/synth.v

# FLOORPLAN AND POWER GRID
$(BUILD)/2_1_floorplan.key: $(BUILD)/synth.v FORCE
	$(call content_key,$< flow/floorplan.tcl flow/pins.tcl $(LAYOUT_SCRIPTS) constraints/func.sdc)

$(BUILD)/2_1_floorplan.odb: $(BUILD)/2_1_floorplan.key
	@mkdir -p $(BUILD)/logs
	env NETLIST=$(BUILD)/synth.v SDC_FILE=constraints/func.sdc RESULTS_DIR=$(BUILD) \
	    $(LAYOUT_RUN) $(BUILD)/logs/2_1_floorplan.log flow/floorplan.tcl

$(BUILD)/2_2_pdn.key: $(BUILD)/2_1_floorplan.odb FORCE
	$(call content_key,$< flow/pdn.tcl $(LAYOUT_SCRIPTS))

$(BUILD)/2_2_pdn.odb: $(BUILD)/2_2_pdn.key
	@mkdir -p $(BUILD)/logs
	env RESULTS_DIR=$(BUILD) $(LAYOUT_RUN) $(BUILD)/logs/2_2_pdn.log flow/pdn.tcl

floorplan: $(BUILD)/2_2_pdn.odb

# SCAN AND PLACEMENT
$(BUILD)/3_1_scan.key: $(BUILD)/2_2_pdn.odb FORCE
	$(call content_key,$< flow/scan.tcl flow/spares.tcl $(LAYOUT_SCRIPTS) constraints/func.sdc)

$(BUILD)/3_1_scan.odb: $(BUILD)/3_1_scan.key
	@mkdir -p $(BUILD)/logs
	env SDC_FILE=constraints/func.sdc RESULTS_DIR=$(BUILD) \
	    $(LAYOUT_RUN) $(BUILD)/logs/3_1_scan.log flow/scan.tcl

$(BUILD)/3_2_place.key: $(BUILD)/3_1_scan.odb FORCE
	$(call content_key,$< flow/place.tcl flow/spare_clocks.tcl $(LAYOUT_SCRIPTS) constraints/func.sdc)

$(BUILD)/3_2_place.odb: $(BUILD)/3_2_place.key
	@mkdir -p $(BUILD)/logs $(BUILD)/reports
	env SDC_FILE=constraints/func.sdc RESULTS_DIR=$(BUILD) REPORTS_DIR=$(BUILD)/reports \
	    $(LAYOUT_RUN) $(BUILD)/logs/3_2_place.log flow/place.tcl

place: $(BUILD)/3_2_place.odb

# CLOCK TREE
LATE_SCRIPTS := $(LAYOUT_SCRIPTS) flow/corners.tcl flow/reports.tcl

$(BUILD)/4_cts.key: $(BUILD)/3_2_place.odb FORCE
	$(call content_key,$< flow/cts.tcl $(LATE_SCRIPTS) constraints/func.sdc)

$(BUILD)/4_cts.odb: $(BUILD)/4_cts.key
	@mkdir -p $(BUILD)/logs $(BUILD)/reports
	env SDC_FILE=constraints/func.sdc RESULTS_DIR=$(BUILD) REPORTS_DIR=$(BUILD)/reports \
	    $(LAYOUT_RUN) $(BUILD)/logs/4_cts.log flow/cts.tcl

cts: $(BUILD)/4_cts.odb

# ROUTING
$(BUILD)/5_1_grt.key: $(BUILD)/4_cts.odb FORCE
	$(call content_key,$< flow/global_route.tcl $(LATE_SCRIPTS) constraints/func.sdc)

$(BUILD)/5_1_grt.odb: $(BUILD)/5_1_grt.key
	@mkdir -p $(BUILD)/logs $(BUILD)/reports
	env SDC_FILE=constraints/func.sdc RESULTS_DIR=$(BUILD) REPORTS_DIR=$(BUILD)/reports \
	    $(LAYOUT_RUN) $(BUILD)/logs/5_1_grt.log flow/global_route.tcl

$(BUILD)/5_2_route.key: $(BUILD)/5_1_grt.odb FORCE
	$(call content_key,$< flow/route.tcl $(LATE_SCRIPTS) constraints/func.sdc)

$(BUILD)/5_2_route.odb: $(BUILD)/5_2_route.key
	@mkdir -p $(BUILD)/logs $(BUILD)/reports
	env SDC_FILE=constraints/func.sdc RESULTS_DIR=$(BUILD) REPORTS_DIR=$(BUILD)/reports \
	    $(ROUTE_RUN) $(BUILD)/logs/5_2_route.log flow/route.tcl

route: $(BUILD)/5_2_route.odb

# FILL
$(BUILD)/6_final.key: $(BUILD)/5_2_route.odb FORCE
	$(call content_key,$< flow/fill.tcl $(LATE_SCRIPTS))

$(BUILD)/6_final.odb: $(BUILD)/6_final.key
	@mkdir -p $(BUILD)/logs
	env RESULTS_DIR=$(BUILD) $(LAYOUT_RUN) $(BUILD)/logs/6_final.log flow/fill.tcl

final: $(BUILD)/6_final.odb

# EXTRACTION
# Parasitics, the constraints as read and the final timing come from one extraction.
$(BUILD)/6_extract.key: $(BUILD)/6_final.odb FORCE
	$(call content_key,$< flow/extract.tcl $(LATE_SCRIPTS) constraints/func.sdc)

$(BUILD)/6_final.spef: $(BUILD)/6_extract.key
	env SDC_FILE=constraints/func.sdc RESULTS_DIR=$(BUILD) REPORTS_DIR=$(BUILD)/reports \
	    $(LAYOUT_RUN) $(BUILD)/logs/6_extract.log flow/extract.tcl

$(BUILD)/6_final.sdc: $(BUILD)/6_final.spef
$(BUILD)/6_final.v: $(BUILD)/6_final.odb

# THRESHOLD SWAP
# Cells with slack move to a higher threshold on the routed database, without new wires. The swap
# reads the final stage, or the ECO with VT_SOURCE=7_eco, and writes its own parasitics.
VT_SOURCE ?= 6_final

$(BUILD)/8_vt.key: $(BUILD)/$(VT_SOURCE).odb $(BUILD)/$(VT_SOURCE).spef FORCE
	$(call content_key,$(BUILD)/$(VT_SOURCE).odb $(BUILD)/$(VT_SOURCE).spef flow/vt_swap.tcl $(LATE_SCRIPTS) \
	    constraints/func.sdc,$(VT_SOURCE))

$(BUILD)/8_vt.odb: $(BUILD)/8_vt.key
	@mkdir -p $(BUILD)/logs $(BUILD)/reports
	env SDC_FILE=constraints/func.sdc RESULTS_DIR=$(BUILD) REPORTS_DIR=$(BUILD)/reports VT_SOURCE=$(VT_SOURCE) \
	    $(LAYOUT_RUN) $(BUILD)/logs/8_vt.log flow/vt_swap.tcl

$(BUILD)/8_vt.def $(BUILD)/8_vt.v $(BUILD)/8_vt.spef $(BUILD)/8_vt.sdc: $(BUILD)/8_vt.odb

vt: $(BUILD)/8_vt.odb

# GDS
PYTHON_EXE ?= python3
GDS_LEFS = $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef $(PLATFORM_DIR)/lef/asap7sc7p5t_28_L_1x_220121a.lef \
           $(PLATFORM_DIR)/lef/asap7sc7p5t_28_SL_1x_220121a.lef $(PLATFORM_DIR)/lef/asap7sc7p5t_28_R_1x_220121a.lef \
           $(PLATFORM_DIR)/lef/fakeram_256x128.lef $(PLATFORM_DIR)/lef/fakeram_256x64.lef
GDS_CELLS = $(PLATFORM_DIR)/gds/asap7sc7p5t_28_L_220121a.gds $(PLATFORM_DIR)/gds/asap7sc7p5t_28_SL_220121a.gds \
            $(PLATFORM_DIR)/gds/asap7sc7p5t_28_R_220121a.gds

$(BUILD)/8_gds.key: $(BUILD)/8_vt.odb FORCE
	$(call content_key,$(BUILD)/8_vt.def flow/gds.py $(GDS_LEFS) $(GDS_CELLS))

$(BUILD)/8_vt.gds: $(BUILD)/8_gds.key
	@mkdir -p $(BUILD)/logs
	env GDS_DEF=$(BUILD)/8_vt.def GDS_OUT=$@ GDS_LEFS="$(GDS_LEFS)" GDS_CELLS="$(GDS_CELLS)" \
	    GDS_ALLOW_EMPTY='fakeram_.*' $(PYTHON_EXE) flow/gds.py > $(BUILD)/logs/8_gds.log 2>&1

gds: $(BUILD)/8_vt.gds

# HAND-OFF VIEWS
# Every view is written from the threshold swap, the last stage.
VIEW_STAGE = 8_vt

$(BUILD)/$(DESIGN).lef.key: $(BUILD)/$(VIEW_STAGE).odb FORCE
	$(call content_key,$< flow/abstract.tcl $(LATE_SCRIPTS))

$(BUILD)/$(DESIGN).lef: $(BUILD)/$(DESIGN).lef.key
	@mkdir -p $(BUILD)/logs
	env RESULTS_DIR=$(BUILD) VIEW_STAGE=$(VIEW_STAGE) $(LAYOUT_RUN) $(BUILD)/logs/8_abstract.log flow/abstract.tcl

# One session for each corner, so that neither model takes the other's delays.
.PRECIOUS: $(BUILD)/$(DESIGN)_%.lib.key
$(BUILD)/$(DESIGN)_%.lib.key: $(BUILD)/$(VIEW_STAGE).spef FORCE
	$(call content_key,$(BUILD)/$(VIEW_STAGE).odb $< flow/timing_model.tcl $(MODEL_HOOK) $(LATE_SCRIPTS) constraints/func.sdc,$*)

$(BUILD)/$(DESIGN)_%.lib: $(BUILD)/$(DESIGN)_%.lib.key
	@mkdir -p $(BUILD)/logs
	env SDC_FILE=constraints/func.sdc RESULTS_DIR=$(BUILD) VIEW_STAGE=$(VIEW_STAGE) MODEL_CORNER=$* MODEL_HOOK=$(MODEL_HOOK) \
	    $(LAYOUT_RUN) $(BUILD)/logs/8_model_$*.log flow/timing_model.tcl

# The constraints of each mode as read on the routed block, for integration.
.PRECIOUS: $(BUILD)/$(DESIGN)_%.sdc.key
$(BUILD)/$(DESIGN)_%.sdc.key: $(BUILD)/$(VIEW_STAGE).spef FORCE
	$(call content_key,$(BUILD)/$(VIEW_STAGE).odb $< flow/mode_sdc.tcl $(LATE_SCRIPTS) constraints/$*.sdc,$*)

$(BUILD)/$(DESIGN)_%.sdc: $(BUILD)/$(DESIGN)_%.sdc.key
	@mkdir -p $(BUILD)/logs
	env SDC_FILE=constraints/$*.sdc RESULTS_DIR=$(BUILD) VIEW_STAGE=$(VIEW_STAGE) MODE_SDC=$@ \
	    $(LAYOUT_RUN) $(BUILD)/logs/8_sdc_$*.log flow/mode_sdc.tcl

# The base bin's constraints as read on the routed block: the functional SDC with the period at 941 ps.
$(BUILD)/$(DESIGN)_func_base.sdc.key: $(BUILD)/$(VIEW_STAGE).spef $(BASE_SDC) FORCE
	$(call content_key,$(BUILD)/$(VIEW_STAGE).odb $< flow/mode_sdc.tcl $(LATE_SCRIPTS) $(BASE_SDC),func_base)

$(BUILD)/$(DESIGN)_func_base.sdc: $(BUILD)/$(DESIGN)_func_base.sdc.key
	@mkdir -p $(BUILD)/logs
	env SDC_FILE=$(BASE_SDC) RESULTS_DIR=$(BUILD) VIEW_STAGE=$(VIEW_STAGE) MODE_SDC=$@ \
	    $(LAYOUT_RUN) $(BUILD)/logs/8_sdc_func_base.log flow/mode_sdc.tcl

lef: $(BUILD)/$(DESIGN).lef
lib: $(BUILD)/$(DESIGN)_ss.lib $(BUILD)/$(DESIGN)_ff.lib
netlist: $(BUILD)/$(VIEW_STAGE).v
spef: $(BUILD)/$(VIEW_STAGE).spef
sdc: $(BUILD)/$(DESIGN)_func.sdc $(BUILD)/$(DESIGN)_func_base.sdc $(BUILD)/$(DESIGN)_shift.sdc
views: gds lef lib netlist spef sdc

# ECO
$(BUILD)/7_eco.key: $(BUILD)/6_final.spef FORCE
	$(call content_key,$(BUILD)/6_final.odb $< flow/eco.tcl $(LATE_SCRIPTS) constraints/func.sdc)

$(BUILD)/7_eco.odb: $(BUILD)/7_eco.key
	env SDC_FILE=constraints/func.sdc RESULTS_DIR=$(BUILD) REPORTS_DIR=$(BUILD)/reports \
	    $(ROUTE_RUN) $(BUILD)/logs/7_eco.log flow/eco.tcl

$(BUILD)/7_eco.spef: $(BUILD)/7_eco.odb

eco: $(BUILD)/7_eco.odb

# FLOORPLAN AND SCAN RULES
.PHONY: check-floorplan picture picture-routed
check-floorplan: $(BUILD)/2_1_floorplan.odb $(BUILD)/3_2_place.odb
	env CHECK_STAGE=floorplan CHECK_DEF=$(BUILD)/2_1_floorplan.def openroad -no_splash -exit tests/floorplan_check.tcl
	env CHECK_STAGE=place CHECK_DEF=$(BUILD)/3_2_place.def openroad -no_splash -exit tests/floorplan_check.tcl

# PICTURE
picture: $(BUILD)/3_2_place.odb
	env QT_QPA_PLATFORM=offscreen PICTURE_DEF=$(BUILD)/3_2_place.def PICTURE_POWER=0 PICTURE_RESOLUTION=0.15 \
	    PICTURE_PNG=$(BUILD)/csi_engine_placed.png openroad -no_splash -exit flow/picture.tcl

# The routed block with the spare clusters highlighted, at the size of the README's picture.
picture-routed: $(BUILD)/8_vt.odb
	env QT_QPA_PLATFORM=offscreen PICTURE_DEF=$(BUILD)/8_vt.def PICTURE_POWER=0 PICTURE_RESOLUTION=0.347 \
	    PICTURE_HIGHLIGHT='spare_c*' PICTURE_PNG=$(BUILD)/csi_engine_routed.png openroad -no_splash -exit flow/picture.tcl
