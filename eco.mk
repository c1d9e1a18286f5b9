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
