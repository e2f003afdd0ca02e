# Checks of the routed design

CHECK_DIR = $(BUILD_DIR)/checks
CHECK_RESULTS ?= $(RESULTS)
PYTHON_EXE ?= python3
PDK_ROOT ?= /opt/pdk
LAYER_MAP ?= $(PDK_ROOT)/asap7/cdslib/asap7_TechLib_10/asap7_TechLib.layermap

.PHONY: check-gds-layers check-gds-layers-bad report-clocks report-clocks-bad equiv-final equiv-final-bad

# Run a check that must fail with a given line: $(call expect_failure,NAME,LOG,LINE,COMMAND)
expect_failure = if $(4) > $(2) 2>&1; then cat $(2); echo "$(1): the check passed"; exit 1; fi; \
                 grep -q -- "$(3)" $(2) || { tail -20 $(2); echo "$(1): no failure for '$(3)'"; exit 1; }; \
                 echo "$(1): failed as expected: $$(grep -m1 -- "$(3)" $(2))"

# No shape on M8, M9 or their vias
check-gds-layers:
	$(PYTHON_EXE) scripts/check_gds_layers.py --layer-map $(LAYER_MAP) $(CHECK_RESULTS)/6_final.gds

# The layer check must reject one M8 shape, a layer map without V9 and a map that cannot be read
GDS_BAD = $(CHECK_DIR)/gds_bad
check-gds-layers-bad:
	rm -rf $(GDS_BAD)
	mkdir -p $(GDS_BAD)
	$(PYTHON_EXE) scripts/check_gds_layers.py --layer-map $(LAYER_MAP) --add-shape M8 $(GDS_BAD)/m8.gds \
	    $(CHECK_RESULTS)/6_final.gds
	grep -v "^V9[[:space:]]" $(LAYER_MAP) > $(GDS_BAD)/without_v9.layermap
	@$(call expect_failure,check-gds-layers-bad,$(GDS_BAD)/m8.log,FAIL: M8 holds,\
	    $(PYTHON_EXE) scripts/check_gds_layers.py --layer-map $(LAYER_MAP) $(GDS_BAD)/m8.gds)
	@$(call expect_failure,check-gds-layers-bad,$(GDS_BAD)/without_v9.log,FAIL: V9 is missing,\
	    $(PYTHON_EXE) scripts/check_gds_layers.py --layer-map $(GDS_BAD)/without_v9.layermap $(CHECK_RESULTS)/6_final.gds)
	@$(call expect_failure,check-gds-layers-bad,$(GDS_BAD)/no_map.log,FAIL: cannot read the layer map,\
	    $(PYTHON_EXE) scripts/check_gds_layers.py --layer-map $(GDS_BAD)/missing.layermap $(CHECK_RESULTS)/6_final.gds)

# Clock arrival and skew at both corners, each corner and mode in a session of its own
# The specification states no skew limit, so skew is reported and not judged.
CLOCK_SKEW_LIMIT =
clock_report = CLOCK_CORNER=$(1) CLOCK_MODE=$(2) CLOCK_SDC=constraints/$(DESIGN).$(2).sdc CLOCK_DEF=$(3) \
               CLOCK_SPEF=$(4) CLOCK_SKEW_LIMIT=$(5) $(RUN_REPORT_CLOCKS)
report-clocks:
	mkdir -p $(CHECK_DIR)/clocks
	@failed=""; \
	for corner in SS FF; do \
	    for mode in func shift; do \
	        report=$(CHECK_DIR)/clocks/$${corner}_$${mode}.txt; \
	        echo "report-clocks: $$corner $$mode into $$report"; \
	        $(call clock_report,$$corner,$$mode,$(CHECK_RESULTS)/6_final.def,$(CHECK_RESULTS)/6_final.spef,$(CLOCK_SKEW_LIMIT)) \
	            > $$report 2>&1 || failed="$$failed $$corner/$$mode"; \
	        grep -v "^read \|^generated-by\|^\[INFO\|^g_bank" $$report; \
	    done; \
	done; \
	if [ -n "$$failed" ]; then echo "report-clocks: failed at$$failed"; exit 1; fi

# The report must fail on a clock net cut at its port, on a missing SPEF, on a SPEF of one net and on a skew
# above a 1 ps limit
CLOCKS_BAD = $(CHECK_DIR)/clocks_bad
report-clocks-bad:
	rm -rf $(CLOCKS_BAD)
	mkdir -p $(CLOCKS_BAD)
	sed 's/^\(    - cfg_clk ( PIN cfg_clk )\) ( [^)]* )/\1/' $(CHECK_RESULTS)/6_final.def > $(CLOCKS_BAD)/cut.def
	@grep -q "^    - cfg_clk ( PIN cfg_clk ) +" $(CLOCKS_BAD)/cut.def || \
	    { echo "report-clocks-bad: the cfg_clk net was not cut"; exit 1; }
	awk '/^\*D_NET/ {nets++} nets < 2' $(CHECK_RESULTS)/6_final.spef > $(CLOCKS_BAD)/one_net.spef
	@$(call expect_failure,report-clocks-bad,$(CLOCKS_BAD)/cut.log,FAIL: cfg_clk reaches no register,\
	    $(call clock_report,SS,func,$(CLOCKS_BAD)/cut.def,$(CHECK_RESULTS)/6_final.spef,))
	@$(call expect_failure,report-clocks-bad,$(CLOCKS_BAD)/no_spef.log,FAIL: cannot read,\
	    $(call clock_report,SS,func,$(CHECK_RESULTS)/6_final.def,$(CLOCKS_BAD)/missing.spef,))
	@$(call expect_failure,report-clocks-bad,$(CLOCKS_BAD)/one_net.log,nets have no parasitics,\
	    $(call clock_report,SS,func,$(CHECK_RESULTS)/6_final.def,$(CLOCKS_BAD)/one_net.spef,))
	@$(call expect_failure,report-clocks-bad,$(CLOCKS_BAD)/skew.log,FAIL: core_clk skew .* exceeds 1 ps,\
	    $(call clock_report,SS,func,$(CHECK_RESULTS)/6_final.def,$(CHECK_RESULTS)/6_final.spef,1))

# Equivalence of the final netlist with the RTL
equiv-final: $(EQUIV_INPUTS)
	@cmp -s $(EQUIV_SYNTH)/$(DESIGN).v $(CHECK_RESULTS)/1_2_yosys.v && \
	    echo "equiv-final: the stages lead to the netlist that the flow laid out" || \
	    echo "equiv-final: the stages lead to another netlist than $(CHECK_RESULTS)/1_2_yosys.v"
	$(EQUIV_RUN) $(CHECK_DIR)/equiv/final $(CHECK_RESULTS)/6_final.v

# A copy of the final netlist with an AND2x2 turned into an OR2x2 must fail the proof: the first AND2x2
# whose output reaches an output port, so that the change shows within a few cycles of reset
equiv-final-bad: $(EQUIV_INPUTS) scripts/break_netlist.py
	mkdir -p $(CHECK_DIR)/equiv
	python3 scripts/break_netlist.py $(CHECK_RESULTS)/6_final.v $(CHECK_DIR)/equiv/bad.v
	@test "$$(diff $(CHECK_RESULTS)/6_final.v $(CHECK_DIR)/equiv/bad.v | grep -c '^>')" = 1 || \
	    { echo "equiv-final-bad: no gate was changed"; exit 1; }
	$(EQUIV_RUN) --expect-difference $(CHECK_DIR)/equiv/bad $(CHECK_DIR)/equiv/bad.v

.PHONY: report-banks report-timing-ends report-crossings

# Where each bank's registers lie against its own channel, and the M6 wires of its SRAM nets over the other
# columns of the array
BANKS_DIR = $(BUILD_DIR)/banks
BANKS_DEF ?= $(CHECK_RESULTS)/6_final.def
report-banks:
	mkdir -p $(BANKS_DIR)
	$(PYTHON_EXE) scripts/measure_banks.py --def $(BANKS_DEF) --lef $(STACK_DIR)/lef/*.lef \
	    --output $(BANKS_DIR)/$(notdir $(abspath $(FLOW_DIR))).tsv

# Worst setup and hold ends of the routed design in one mode, with both corners in one session as the routed
# repair times them, beside the figures of a sign-off run when TIMING_ENDS_SIGNOFF names its folder
TIMING_ENDS_MODE ?= func
TIMING_ENDS_SPEF ?= $(CHECK_RESULTS)/6_final.spef
TIMING_ENDS_ORDER ?= signoff
TIMING_ENDS_SIGNOFF ?=
TIMING_ENDS_DIR = $(CHECK_DIR)/timing_ends
report-timing-ends:
	@test -n "$(RUN_REPORT_TIMING_ENDS)" || { echo "report-timing-ends: the tool set-up gives no RUN_REPORT_TIMING_ENDS"; exit 1; }
	mkdir -p $(TIMING_ENDS_DIR)
	REPORT_DB=$(CHECK_RESULTS)/6_final.odb REPORT_SDC=$(FLOW_SDC) REPORT_MODE=$(TIMING_ENDS_MODE) \
	REPORT_SHIFT_SETUP=$(if $(filter shift,$(TIMING_ENDS_MODE)),1,0) REPORT_ORDER=$(TIMING_ENDS_ORDER) \
	REPORT_SPEF="$(TIMING_ENDS_SPEF)" REPORT_SIGNOFF=$(TIMING_ENDS_SIGNOFF) \
	REPORT_OUTPUT=$(TIMING_ENDS_DIR)/$(TIMING_ENDS_MODE).tsv \
	    $(RUN_REPORT_TIMING_ENDS) > $(TIMING_ENDS_DIR)/$(TIMING_ENDS_MODE).txt 2>&1 || \
	    { tail -20 $(TIMING_ENDS_DIR)/$(TIMING_ENDS_MODE).txt; exit 1; }
	@grep -v "^read \|^generated-by\|^\[" $(TIMING_ENDS_DIR)/$(TIMING_ENDS_MODE).txt

# Slack of the paths between core_clk and cfg_clk, and the clock arrival at the clock mux inputs, of the routed
# design with the flow's extraction, one corner and mode in each session
CROSSINGS_DIR = $(CHECK_DIR)/crossings
report-crossings:
	@test -n "$(RUN_REPORT_CROSSINGS)" || { echo "report-crossings: the tool set-up gives no RUN_REPORT_CROSSINGS"; exit 1; }
	mkdir -p $(CROSSINGS_DIR)
	@for corner in SS FF; do \
	    for mode in func shift; do \
	        report=$(CROSSINGS_DIR)/$${corner}_$${mode}.txt; \
	        CROSS_CORNER=$$corner CROSS_MODE=$$mode CROSS_DEF=$(CHECK_RESULTS)/6_final.def \
	        CROSS_SPEF=$(CHECK_RESULTS)/6_final.spef $(RUN_REPORT_CROSSINGS) > $$report 2>&1 || \
	            { tail -20 $$report; exit 1; }; \
	        grep "^report_crossings:" $$report; \
	    done; \
	done
