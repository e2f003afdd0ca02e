# Redstart-DPC build

DESIGN = redstart_dpc
FLOW_HOME ?= /opt/orfs/flow
DESIGN_JSON ?= design.json
BUILD_DIR ?= build
STACK_DIR = $(BUILD_DIR)/stack/asap7
STACK_DONE = $(STACK_DIR)/lef/asap7_tech_1x_201209.lef
SYNTH_DIR ?= $(BUILD_DIR)/synth
FLOW_DIR ?= $(BUILD_DIR)/flow
FLOW_CONFIG = $(CURDIR)/flow/config.mk
FLOW_SDC = constraints/$(DESIGN).flow.sdc
RESULTS = $(abspath $(FLOW_DIR))/results/asap7/$(DESIGN)/base

# RTL from design.json
RTL_FILES = $(if $(wildcard $(DESIGN_JSON)),$(shell python3 -c 'import json; print(" ".join(json.load(open("$(DESIGN_JSON)"))["files"]))'))
RTL_INCLUDES = $(if $(wildcard $(DESIGN_JSON)),$(shell python3 -c 'import json; print(" ".join(json.load(open("$(DESIGN_JSON)")).get("inc") or []))'))

include tools/tools.mk

# Further targets, one file per check
include $(sort $(wildcard mk/*.mk))

# A value of the layout settings
flow_setting = $(shell sed -n 's/^export $(1) = //p' flow/config.mk)

# Stock flow with the project's settings
ORFS = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile DESIGN_CONFIG=$(FLOW_CONFIG) \
       WORK_HOME=$(abspath $(FLOW_DIR)) BUILD_DIR=$(abspath $(BUILD_DIR)) $(FLOW_TOOLS) \
       -o $(RESULTS)/1_2_yosys.v -o $(RESULTS)/1_2_yosys.sdc

FLOORPLAN_SCRIPTS = flow/floorplan.tcl flow/bank_array.tcl flow/scan_swap.tcl flow/pins.tcl \
                    flow/macros.tcl flow/tapcell.tcl flow/pdn.tcl


.PHONY: final
.PHONY: all stack synth floorplan place cts route-global route report-place report-ir picture check-floorplan \
        check-floorplan-bad check-vt check-vt-bad check-overflow check-overflow-bad clean-flow
all: place

# Reduced metal stack
stack: $(STACK_DONE)
$(STACK_DONE): scripts/make_stack.tcl
	tclsh scripts/make_stack.tcl $(FLOW_HOME)/platforms/asap7 $(STACK_DIR)

# Synthesis
synth: $(SYNTH_DIR)/$(DESIGN).v

$(RESULTS)/1_synth.odb: $(SYNTH_DIR)/$(DESIGN).v $(FLOW_SDC) $(STACK_DONE)
	mkdir -p $(RESULTS)
	cp $(SYNTH_DIR)/$(DESIGN).v $(RESULTS)/1_2_yosys.v
	cp $(FLOW_SDC) $(RESULTS)/1_2_yosys.sdc
	$(ORFS) do-1_synth

# Floorplan, macros, pins, taps, scan swap and power grid
floorplan: $(RESULTS)/2_floorplan.odb
$(RESULTS)/2_floorplan.odb: $(RESULTS)/1_synth.odb $(FLOW_CONFIG) $(FLOORPLAN_SCRIPTS)
	$(ORFS) do-floorplan

# Placement
place: $(RESULTS)/3_place.odb
$(RESULTS)/3_place.odb: $(RESULTS)/2_floorplan.odb flow/place.mk flow/place_repair.tcl flow/scan_stitch.tcl
	$(ORFS) do-place

# Clock tree, then timing repair at both corners
cts: $(RESULTS)/4_cts.odb
$(RESULTS)/4_cts.odb: $(RESULTS)/3_place.odb flow/cts.mk flow/cts_pre.tcl flow/cts_post.tcl $(FLOW_SDC)
	$(ORFS) do-cts

# Global routing and its repair
route-global: $(RESULTS)/5_1_grt.odb
$(RESULTS)/5_1_grt.odb: $(RESULTS)/4_cts.odb flow/route.mk flow/route_layers.tcl flow/route_whole.tcl
	$(ORFS) do-5_1_grt

# Detailed routing and fill
route: $(RESULTS)/5_route.odb
$(RESULTS)/5_route.odb: $(RESULTS)/5_1_grt.odb flow/route_eco.tcl
	$(ORFS) do-5_2_route do-5_3_fillcell do-5_route do-5_route.sdc

# Final database, netlist, DEF and GDS merged with the reduced layer map
final: $(RESULTS)/6_final.gds $(RESULTS)/6_final.def
$(RESULTS)/6_final.gds: $(RESULTS)/5_route.odb
	$(ORFS) do-finish do-gds

$(RESULTS)/6_final.def: $(RESULTS)/6_final.gds

$(RESULTS)/%.def: $(RESULTS)/%.odb
	$(ORFS) $*.odb.def
	mv $(RESULTS)/$*.odb.def $@

# Slack at the slow corner and cell density by region
report-place: $(FLOW_DIR)/report_place.txt
$(FLOW_DIR)/report_place.txt: $(RESULTS)/3_place.odb flow/report_place.tcl constraints/$(DESIGN).func.sdc
	REPORT_DB=$< REPORT_SDC=constraints/$(DESIGN).func.sdc \
	$(foreach name,BANK_CHANNEL BANK_ROW_GAP TAP_STRIP CORNER_WIDTH CORNER_HEIGHT,$(name)=$(call flow_setting,$(name))) \
	$(RUN_REPORT_PLACE) > $@ 2>&1 || (tail $@; exit 1)
	grep -A40 "^report_place" $@

# Static drop of the placed design at the specified SRAM power
report-ir: $(FLOW_DIR)/report_ir.txt
$(FLOW_DIR)/report_ir.txt: $(RESULTS)/3_place.odb flow/report_ir.tcl
	REPORT_DB=$< REPORT_SDC=constraints/$(DESIGN).func.sdc REPORT_DIR=$(abspath $(FLOW_DIR)) \
	$(RUN_REPORT_IR) > $@ 2>&1 || (tail $@; exit 1)
	grep -E "^Total  |^Net|Worstcase IR|Average IR|Percentage" $@

# Layout picture of the placed design
picture: $(FLOW_DIR)/$(DESIGN)_place.png
$(FLOW_DIR)/$(DESIGN)_place.png: $(RESULTS)/3_place.def flow/picture.tcl
	PICTURE_DEF=$< PICTURE_FILE=$@ $(RUN_PICTURE)

# SLVT share of the latest layout database
SLVT_LIMIT_PCT = 32
LAYOUT_DB = $(lastword $(wildcard $(RESULTS)/3_place.odb $(RESULTS)/4_cts.odb $(RESULTS)/5_1_grt.odb $(RESULTS)/5_route.odb))
check-vt:
	COUNT_DB=$(LAYOUT_DB) SLVT_LIMIT_PCT=$(SLVT_LIMIT_PCT) $(RUN_COUNT_VT)

# The same check must fail a copy of the database with every standard cell on its SLVT twin
VT_BAD_DIR = $(CHECK_DIR)/vt_bad
check-vt-bad:
	mkdir -p $(VT_BAD_DIR)
	COUNT_DB=$(LAYOUT_DB) BAD_DB=$(VT_BAD_DIR)/slvt_all.odb $(RUN_SLVT_BAD) > $(VT_BAD_DIR)/copy.log 2>&1 || \
	    { tail -5 $(VT_BAD_DIR)/copy.log; echo "check-vt-bad: the bad copy of $(LAYOUT_DB) was not written"; exit 1; }
	@grep "^slvt_bad:" $(VT_BAD_DIR)/copy.log
	@if COUNT_DB=$(VT_BAD_DIR)/slvt_all.odb SLVT_LIMIT_PCT=$(SLVT_LIMIT_PCT) $(RUN_COUNT_VT) \
	    > $(VT_BAD_DIR)/count.log 2>&1; then \
	    echo "check-vt-bad: the check passed $(VT_BAD_DIR)/slvt_all.odb"; exit 1; fi
	@grep -q "^count_vt: FAIL SLVT is" $(VT_BAD_DIR)/count.log || \
	    { tail -5 $(VT_BAD_DIR)/count.log; echo "check-vt-bad: the check failed, but not on the SLVT share"; exit 1; }
	@echo "check-vt-bad: failed as expected: $$(grep '^count_vt: FAIL' $(VT_BAD_DIR)/count.log)"

# Floorplan rules on the placed design, or on another layout of it
FLOORPLAN_DEF ?= $(RESULTS)/3_place.def
check-floorplan: $(FLOORPLAN_DEF) $(STACK_DONE)
	CHECK_DEF=$< CHECK_CONFIG=flow/config.mk CHECK_COUNTS=$(SYNTH_DIR)/counts.txt $(RUN_CHECK_FLOORPLAN)

# The same rules must reject a broken floorplan with each of the expected failures
FLOORPLAN_BAD = tests/cases/floorplan_bad
check-floorplan-bad: $(STACK_DONE)
	mkdir -p $(BUILD_DIR)/tests
	@if CHECK_DEF=$(FLOORPLAN_BAD)/layout.def CHECK_CONFIG=$(FLOORPLAN_BAD)/config.mk \
	    CHECK_COUNTS=$(FLOORPLAN_BAD)/counts.txt $(RUN_CHECK_FLOORPLAN) > $(BUILD_DIR)/tests/floorplan_bad.log 2>&1; then \
	    echo "check-floorplan-bad: the check passed $(FLOORPLAN_BAD)"; exit 1; fi
	@while IFS= read -r expected; do \
	    grep "^FAIL" $(BUILD_DIR)/tests/floorplan_bad.log | grep -qF "$$expected" || \
	    { echo "check-floorplan-bad: no failure for '$$expected'"; exit 1; }; \
	    echo "check-floorplan-bad: failed as expected: $$expected"; \
	done < $(FLOORPLAN_BAD)/expected.txt

# No gcell edge over capacity after the last global route, the one whose guides detailed routing follows
GRT_LOG = $(abspath $(FLOW_DIR))/logs/asap7/$(DESIGN)/base/5_1_grt.log
check-overflow: $(RESULTS)/5_1_grt.odb
	python3 scripts/check_overflow.py $(GRT_LOG)

# The check must fail on a log whose last table shows one more edge over capacity on M5, on one whose last
# whole route is followed by an incremental one, and on one whose last route routed no net
OVERFLOW_BAD = $(BUILD_DIR)/tests/overflow_bad
check-overflow-bad: $(RESULTS)/5_1_grt.odb
	mkdir -p $(OVERFLOW_BAD)
	awk '/Final congestion report/ {last = NR} {line[NR] = $$0} END {for (i = 1; i <= NR; i++) { \
	    if (i > last && line[i] ~ /^(M5|Total) / && match(line[i], /[0-9]+ \/ +[0-9]+ \/ +[0-9]+$$/)) { \
	        split(substr(line[i], RSTART), count, / *\/ */); \
	        line[i] = sprintf("%s%d / %2d / %2d", substr(line[i], 1, RSTART - 1), count[1], count[2] + 1, count[3] + 1) } \
	    print line[i] }}' \
	    $(GRT_LOG) > $(OVERFLOW_BAD)/edge.log
	@test "$$(diff $(GRT_LOG) $(OVERFLOW_BAD)/edge.log | grep -c '^>')" = 2 || \
	    { echo "check-overflow-bad: the last table was not changed on two lines"; exit 1; }
	{ cat $(GRT_LOG); echo "global_route -end_incremental"; } > $(OVERFLOW_BAD)/incremental.log
	sed 's/Routed nets: [0-9]*/Routed nets: 0/' $(GRT_LOG) > $(OVERFLOW_BAD)/unrouted.log
	@for case in edge:"gcell edges over capacity" incremental:"an incremental route" unrouted:"routed no net"; do \
	    name=$${case%%:*}; expected=$${case#*:}; \
	    if python3 scripts/check_overflow.py $(OVERFLOW_BAD)/$$name.log > $(OVERFLOW_BAD)/$$name.out 2>&1; then \
	        echo "check-overflow-bad: the check passed the $$name case"; exit 1; fi; \
	    grep -q "FAIL: .*$$expected" $(OVERFLOW_BAD)/$$name.out || \
	        { cat $(OVERFLOW_BAD)/$$name.out; echo "check-overflow-bad: no failure '$$expected' in the $$name case"; exit 1; }; \
	    echo "check-overflow-bad: $$name case failed as expected: $$(cat $(OVERFLOW_BAD)/$$name.out)"; \
	done

clean-flow:
	rm -rf $(FLOW_DIR)/results $(FLOW_DIR)/logs $(FLOW_DIR)/reports $(FLOW_DIR)/objects

# Reference model, generated cases and protocol models
.PHONY: ci cases model-check model
cases:
	python3 model/gen_cases.py

model-check:
	python3 -m unittest discover -s model -p 'test_*.py'
	scripts/check_generated.sh

# Murphi models, outside CI
model:
	formal/run_models.sh

# Checks of every landing, as .ci/run calls them
ci:
	scripts/ci.sh
