DESIGN       := csi_engine
PLATFORM_DIR ?= $(FLOW_HOME)/platforms/asap7
BUILD        ?= build/$(DESIGN)
RTL_FILES    ?= $(sort $(wildcard rtl/*.sv))

include tools/tools.mk
-include checks.mk

export DESIGN PLATFORM_DIR

.PHONY: synth floorplan place FORCE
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
	$(call content_key,$< flow/floorplan.tcl $(LAYOUT_SCRIPTS) constraints/func.sdc)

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
	$(call content_key,$< flow/scan.tcl $(LAYOUT_SCRIPTS) constraints/func.sdc)

$(BUILD)/3_1_scan.odb: $(BUILD)/3_1_scan.key
	@mkdir -p $(BUILD)/logs
	env SDC_FILE=constraints/func.sdc RESULTS_DIR=$(BUILD) \
	    $(LAYOUT_RUN) $(BUILD)/logs/3_1_scan.log flow/scan.tcl

$(BUILD)/3_2_place.key: $(BUILD)/3_1_scan.odb FORCE
	$(call content_key,$< flow/place.tcl $(LAYOUT_SCRIPTS) constraints/func.sdc)

$(BUILD)/3_2_place.odb: $(BUILD)/3_2_place.key
	@mkdir -p $(BUILD)/logs $(BUILD)/reports
	env SDC_FILE=constraints/func.sdc RESULTS_DIR=$(BUILD) REPORTS_DIR=$(BUILD)/reports \
	    $(LAYOUT_RUN) $(BUILD)/logs/3_2_place.log flow/place.tcl

place: $(BUILD)/3_2_place.odb

# FLOORPLAN AND SCAN RULES
.PHONY: check-floorplan picture
check-floorplan: $(BUILD)/2_1_floorplan.odb $(BUILD)/3_2_place.odb
	env CHECK_STAGE=floorplan CHECK_DEF=$(BUILD)/2_1_floorplan.def openroad -no_splash -exit tests/floorplan_check.tcl
	env CHECK_STAGE=place CHECK_DEF=$(BUILD)/3_2_place.def openroad -no_splash -exit tests/floorplan_check.tcl

# PICTURE
picture: $(BUILD)/3_2_place.odb
	env QT_QPA_PLATFORM=offscreen PICTURE_DEF=$(BUILD)/3_2_place.def PICTURE_POWER=0 PICTURE_RESOLUTION=0.15 \
	    PICTURE_PNG=$(BUILD)/csi_engine_placed.png openroad -no_splash -exit flow/picture.tcl
