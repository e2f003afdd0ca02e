# Functional ECO 2: the patched RTL laid out anew

.PHONY: eco-src eco-synth

ECO_NAME = eco2
ECO_DIR = $(BUILD_DIR)/$(ECO_NAME)
ECO_SRC ?= $(ECO_DIR)/src
ECO_PATCHES ?= $(sort $(wildcard eco/*.patch))
ECO_JSON = eco/design.json
ECO_SYNTH_DIR = $(ECO_DIR)/synth

# Copy the released RTL and testbench and apply the patches in order
eco-src: $(ECO_SRC)/patches.txt
$(ECO_SRC)/patches.txt: $(ECO_PATCHES) $(wildcard rtl/*.sv tb/*.sv tb/*.svh tb/*/*.sv)
	rm -rf $(ECO_SRC)
	mkdir -p $(ECO_SRC)
	cp -r rtl tb $(ECO_SRC)/
	@for patch in $(ECO_PATCHES); do \
	    echo "eco: applying $$patch"; \
	    patch -d $(ECO_SRC) -p1 -s --no-backup-if-mismatch < $$patch || exit 1; \
	done
	printf '%s\n' $(ECO_PATCHES) > $@

# Synthesize the patched RTL
eco-synth: eco-src
	$(MAKE) --no-print-directory synth DESIGN_JSON=$(ECO_JSON) SYNTH_DIR=$(ECO_SYNTH_DIR)

# Release layout that the new layout keeps the pins and outline of
# make rebuilds release 1.0 (run 28) from the committed flow, and its final DEF must match the checksum
# recorded for that run. ECO 1 changed neither its pins nor its outline.
.PHONY: check-release eco
check-release: $(RESULTS)/6_final.def
	cd $(RESULTS) && sha256sum --check $(CURDIR)/eco/release.sha256

# Lay out the patched RTL with the release flow and settings, in a folder of its own
ECO_FLOW ?= $(ECO_DIR)/flow
ECO_RESULTS = $(abspath $(ECO_FLOW))/results/asap7/$(DESIGN)/base
ECO_LOGS = $(abspath $(ECO_FLOW))/logs/asap7/$(DESIGN)/base
ECO_GRT_LOG = $(ECO_LOGS)/5_1_grt.log

eco: eco-synth
	$(MAKE) --no-print-directory final $(ECO_RESULTS)/3_place.def \
	    FLOW_DIR=$(ECO_FLOW) SYNTH_DIR=$(ECO_SYNTH_DIR) DESIGN_JSON=$(ECO_JSON)
