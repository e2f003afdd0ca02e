# Whole sign-off from a clean build

.PHONY: signoff

SIGNOFF_CONFIG = signoff/$(DESIGN)_eco2.toml
SIGNOFF_JOBS = 4
SIGNOFF_ARGS ?= --record
SIGNOFF_DIR ?= $(BUILD_DIR)/signoff
SIGNOFF_CLEAN ?= 1

# Folders that the run empties first, so that it builds as from a clean checkout
SIGNOFF_CLEAN_DIRS = $(STACK_DIR) $(SYNTH_DIR) $(FLOW_DIR) $(CHECK_DIR) $(SCAN_DIR) $(BUILD_DIR)/tests $(ECO_DIR)

# The release layout is rebuilt and checked against run 28, then the patched RTL is laid out anew, and the checks
# beside the sign-off read that layout
SIGNOFF_RELEASE = check-release
SIGNOFF_ECO = eco-src eco-synth eco
SIGNOFF_CHECK_VARS = CHECK_RESULTS=$(ECO_RESULTS) SCAN_LOGS=$(ECO_LOGS) SCAN_DIR=$(ECO_DIR)/scan_sim \
                     CHECK_DIR=$(ECO_DIR)/checks EQUIV_DIR=$(ECO_DIR)/checks/equiv \
                     LAYOUT_DB=$(ECO_RESULTS)/5_route.odb FLOORPLAN_DEF=$(ECO_RESULTS)/3_place.def \
                     GRT_LOG=$(ECO_GRT_LOG) OVERFLOW_BAD=$(ECO_DIR)/tests/overflow_bad \
                     DESIGN_JSON=$(ECO_JSON) SYNTH_DIR=$(ECO_SYNTH_DIR) VIEWS_FLOW=$(ECO_FLOW)

# Layout files that the checks beside the sign-off must read as built
# A check target that saw one of them as out of date would otherwise start the flow again under the
# running sign-off.
SIGNOFF_KEEP = $(STACK_DONE) $(SYNTH_DIR)/$(DESIGN).v \
               $(addprefix $(RESULTS)/,1_synth.odb 2_floorplan.odb 3_place.odb 3_place.def 4_cts.odb \
                   5_1_grt.odb 5_route.odb 6_final.gds 6_final.def) \
               $(ECO_SRC)/patches.txt $(ECO_SYNTH_DIR)/$(DESIGN).v \
               $(addprefix $(ECO_RESULTS)/,1_synth.odb 2_floorplan.odb 3_place.odb 3_place.def 4_cts.odb 5_1_grt.odb \
                   5_route.odb 6_final.odb 6_final.gds 6_final.def 6_final.v 6_final.spef)

# Views that the checks read as built, after the step that builds them
SIGNOFF_KEEP_VIEWS = $(subst $(VIEWS_FLOW)/,$(ECO_FLOW)/,$(VIEWS_SDC) $(VIEWS_SHIFT_SDC) $(VIEWS_LEF) \
                         $(VIEWS_LIBERTY) $(VIEWS_SHIFT_LIBERTY))

# The configuration reads build/synth and build/flow, so the run keeps the default folders
signoff:
	@test "$(BUILD_DIR) $(SYNTH_DIR) $(FLOW_DIR)" = "build build/synth build/flow" || \
	    { echo "signoff: $(SIGNOFF_CONFIG) reads build/synth and build/flow; keep BUILD_DIR, SYNTH_DIR and FLOW_DIR"; exit 1; }
	DESIGN=$(DESIGN) SIGNOFF_CONFIG=$(SIGNOFF_CONFIG) SIGNOFF_JOBS=$(SIGNOFF_JOBS) SIGNOFF_ARGS="$(SIGNOFF_ARGS)" \
	SIGNOFF_DIR=$(SIGNOFF_DIR) SIGNOFF_CLEAN=$(SIGNOFF_CLEAN) SIGNOFF_CLEAN_DIRS="$(SIGNOFF_CLEAN_DIRS)" \
	SIGNOFF_LAYOUT="final $(RESULTS)/3_place.def" SIGNOFF_KEEP="$(strip $(SIGNOFF_KEEP))" MAKE="$(MAKE)" \
	SIGNOFF_KEEP_VIEWS="$(strip $(SIGNOFF_KEEP_VIEWS))" \
	SIGNOFF_RELEASE="$(SIGNOFF_RELEASE)" SIGNOFF_ECO="$(SIGNOFF_ECO)" SIGNOFF_CHECK_VARS="$(strip $(SIGNOFF_CHECK_VARS))" \
	scripts/signoff.sh
