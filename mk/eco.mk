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

# Release database that the ECO starts from
# make rebuilds release 1.0 (run 28) from the committed flow, and its final DEF must match the checksum
# recorded for that run.
.PHONY: check-release eco-route eco eco-congestion
check-release: $(RESULTS)/6_final.def
	cd $(RESULTS) && sha256sum --check $(CURDIR)/eco/release.sha256

# Patch the routed release database
ECO_FLOW ?= $(ECO_DIR)/flow
ECO_RESULTS = $(abspath $(ECO_FLOW))/results/asap7/$(DESIGN)/base
ECO_LOGS = $(abspath $(ECO_FLOW))/logs/asap7/$(DESIGN)/base
ECO_ORFS = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile DESIGN_CONFIG=$(FLOW_CONFIG) \
           WORK_HOME=$(abspath $(ECO_FLOW)) BUILD_DIR=$(abspath $(BUILD_DIR)) $(FLOW_TOOLS)
# Fill cells within this reach of a new cell (um) make room for it
ECO_FILL_REACH = 2

eco-route: $(ECO_RESULTS)/5_route.odb
$(ECO_RESULTS)/5_route.odb: $(RESULTS)/6_final.gds flow/eco1.tcl
	rm -rf $(ECO_FLOW)/results $(ECO_FLOW)/logs $(ECO_FLOW)/reports $(ECO_FLOW)/objects
	mkdir -p $(ECO_RESULTS)
	cp $(RESULTS)/6_final.odb $(ECO_RESULTS)/5_0_release.odb
	cp $(RESULTS)/6_final.sdc $(ECO_RESULTS)/5_0_release.sdc
	$(ECO_ORFS) run RUN_SCRIPT=$(CURDIR)/flow/eco1.tcl RUN_LOG_NAME_STEM=5_eco ECO_FILL_REACH=$(ECO_FILL_REACH) \
	    > /dev/null
	@test -f $@ || { tail -20 $(ECO_LOGS)/5_eco.log; echo "eco-route: no $@"; exit 1; }
	grep "^eco1: \|^scan_stitch: " $(ECO_LOGS)/5_eco.log

# Final database, netlist, DEF, parasitics and GDS of the ECO layout
eco: $(ECO_RESULTS)/6_final.gds
$(ECO_RESULTS)/6_final.gds: $(ECO_RESULTS)/5_route.odb
	$(ECO_ORFS) do-finish do-gds

# Congestion of the patched placement, routed as a whole in a session of its own
ECO_GRT_LOG = $(ECO_LOGS)/5_eco_whole_grt.log
eco-congestion: $(ECO_GRT_LOG)
$(ECO_GRT_LOG): $(ECO_RESULTS)/5_route.odb flow/eco1_congestion.tcl
	$(ECO_ORFS) run RUN_SCRIPT=$(CURDIR)/flow/eco1_congestion.tcl RUN_LOG_NAME_STEM=5_eco_whole_grt > /dev/null
	@grep -q "Final congestion report" $@ || { tail -20 $@; echo "eco-congestion: no congestion table in $@"; exit 1; }
