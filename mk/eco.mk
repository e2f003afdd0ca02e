# Functional ECO 1 on the release layout

.PHONY: eco-src eco-synth

ECO_NAME = eco1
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

# Synthesize the patched RTL, as the reference of the ECO's equivalence check
eco-synth: eco-src
	$(MAKE) --no-print-directory synth DESIGN_JSON=$(ECO_JSON) SYNTH_DIR=$(ECO_SYNTH_DIR)
