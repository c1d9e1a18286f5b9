.PHONY: check-views check-abstract check-model

# HAND-OFF VIEWS AGAINST THE BLOCK
# No sign-off check reads the LEF or the Liberty models, so each is held to the routed block here.
# The comparisons read the views as they stand and never start a stage of the flow.
VIEWS_DIR ?= $(BUILD)
VIEWS_CHECK_DIR ?= $(BUILD)/views_check
VIEWS_STA = sta -no_splash -threads $(THREADS) -exit

define view_exists
	@test -f $(1) || { echo "FAIL: no $(1) (make $(2) writes it)"; exit 1; }
endef

# ABSTRACT
check-abstract:
	$(call view_exists,$(VIEWS_DIR)/$(DESIGN).lef,lef)
	$(call view_exists,$(VIEWS_DIR)/$(VIEW_STAGE).def,vt)
	python3 scripts/abstract_check.py --lef $(VIEWS_DIR)/$(DESIGN).lef --def $(VIEWS_DIR)/$(VIEW_STAGE).def \
	    --design $(DESIGN)

# TIMING MODELS
# Each corner's session loads that corner's libraries alone and times the routed netlist with its
# parasitics and the functional constraints, from which the model was written.
check-model-%:
	$(call view_exists,$(VIEWS_DIR)/$(DESIGN)_$*.lib,lib)
	$(call view_exists,$(VIEWS_DIR)/$(VIEW_STAGE).v,netlist)
	$(call view_exists,$(VIEWS_DIR)/$(VIEW_STAGE).spef,spef)
	@mkdir -p $(VIEWS_CHECK_DIR)
	env PLATFORM_DIR=$(PLATFORM_DIR) DESIGN=$(DESIGN) PORT_CORNER=$* PORT_NETLIST=$(VIEWS_DIR)/$(VIEW_STAGE).v \
	    PORT_SPEF=$(VIEWS_DIR)/$(VIEW_STAGE).spef SDC_FILE=constraints/func.sdc PORT_OUT=$(VIEWS_CHECK_DIR)/$*.ports.new \
	    $(VIEWS_STA) scripts/port_timing.tcl > $(VIEWS_CHECK_DIR)/$*.log 2>&1 || { tail -20 $(VIEWS_CHECK_DIR)/$*.log; exit 1; }
	mv $(VIEWS_CHECK_DIR)/$*.ports.new $(VIEWS_CHECK_DIR)/$*.ports
	python3 scripts/model_check.py --liberty $(VIEWS_DIR)/$(DESIGN)_$*.lib --ports $(VIEWS_CHECK_DIR)/$*.ports \
	    --design $(DESIGN) --corner $* --sdc constraints/func.sdc

# Both corners run, also after a failure, so that one call shows all that differs.
check-model:
	@failed=0; \
	for corner in ss ff; do $(MAKE) --no-print-directory check-model-$$corner || failed=$$((failed + 1)); done; \
	[ $$failed -eq 0 ]

check-views:
	@failed=0; \
	for target in check-abstract check-model; do $(MAKE) --no-print-directory $$target || failed=$$((failed + 1)); done; \
	echo "$$failed view comparisons failed"; \
	[ $$failed -eq 0 ]

# AGAINST THE EARLIER RELEASE
# The LEF must equal the earlier release's byte for byte, so the level above keeps its floorplan. The
# port arcs and the clock arrivals are compared with that release's, which its fixture folder holds,
# and every arc that moved by more than 2 ps is listed. The modem's margins are given at this SDC's
# period with its registers at the earlier release's mean arrival.
RELEASE_BEFORE = tests/fixtures/release_1_3
RELEASE_BEFORE_NAME = $(subst _,.,$(patsubst release_%,%,$(notdir $(RELEASE_BEFORE))))

.PHONY: check-release-views
check-release-views:
	$(call view_exists,$(VIEWS_DIR)/$(DESIGN).lef,lef)
	$(call view_exists,$(VIEWS_CHECK_DIR)/ss.ports,check-model)
	$(call view_exists,$(VIEWS_CHECK_DIR)/ff.ports,check-model)
	@status=0; \
	if cmp $(RELEASE_BEFORE)/$(DESIGN).lef $(VIEWS_DIR)/$(DESIGN).lef; then \
	    echo "PASS: the LEF equals release $(RELEASE_BEFORE_NAME)'s"; \
	else echo "FAIL: the LEF differs from release $(RELEASE_BEFORE_NAME)'s"; status=1; fi; \
	for corner in ss ff; do \
	    env PLATFORM_DIR=$(PLATFORM_DIR) SKEW_DEF=$(VIEWS_DIR)/$(VIEW_STAGE).def SKEW_SPEF=$(VIEWS_DIR)/$(VIEW_STAGE).spef \
	        SKEW_CORNER=$$corner SDC_FILE=constraints/func.sdc $(OPENROAD_RUN) scripts/port_skew.tcl \
	        > $(VIEWS_CHECK_DIR)/$$corner.skew 2>&1 || { tail -5 $(VIEWS_CHECK_DIR)/$$corner.skew; status=1; }; \
	    grep "port_skew" $(VIEWS_CHECK_DIR)/$$corner.skew | sed "s/^/$$corner: /"; \
	done; \
	python3 scripts/release_compare.py --before $(RELEASE_BEFORE) --release $(RELEASE_BEFORE_NAME) \
	    --after $(VIEWS_CHECK_DIR) --moved $(VIEWS_CHECK_DIR)/moved_arcs.txt || status=1; \
	python3 scripts/modem_margins.py --ss-ports $(VIEWS_CHECK_DIR)/ss.ports --ff-ports $(VIEWS_CHECK_DIR)/ff.ports \
	    --sdc constraints/func.sdc || status=1; \
	exit $$status
