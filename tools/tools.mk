# Tool set-up for the Makefile

SYNTH_EXE ?= gatesyn
PNR_EXE ?= /usr/local/bin/laypnr
TOOL_THREADS = 8

# Synthesis settings
SYNTH_VT = LVT RVT SLVT
SYNTH_SLVT_MAX = 32
SYNTH_MACROS = fakeram_256x64 fakeram7_256x34
SYNTH_DONT_USE = *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* DFFASRHQN* DFFL* DHL* DLL*
SYNTH_TIE_HIGH = TIEHIx1_ASAP7_75t_L H
SYNTH_TIE_LOW = TIELOx1_ASAP7_75t_L L
SYNTH_LEFS = $(foreach vt,L R SL,$(STACK_DIR)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef) \
             $(foreach macro,$(SYNTH_MACROS),$(STACK_DIR)/lef/$(macro).lef)

# Synthesize the RTL of design.json
$(SYNTH_DIR)/$(DESIGN).v: $(RTL_FILES) $(DESIGN_JSON) $(FLOW_SDC) tools/synth.tcl $(STACK_DONE)
	mkdir -p $(SYNTH_DIR)
	DESIGN_NAME=$(DESIGN) SYNTH_DIR=$(abspath $(SYNTH_DIR)) PLATFORM_DIR=$(abspath $(STACK_DIR)) \
	NUM_CORES=$(TOOL_THREADS) SYNTH_VT="$(SYNTH_VT)" SYNTH_SLVT_MAX=$(SYNTH_SLVT_MAX) SYNTH_MACROS="$(SYNTH_MACROS)" \
	TECH_LEF=$(abspath $(STACK_DIR))/lef/asap7_tech_1x_201209.lef SYNTH_LEFS="$(abspath $(SYNTH_LEFS))" \
	SYNTH_DONT_USE="$(SYNTH_DONT_USE)" SYNTH_TIE_HIGH="$(SYNTH_TIE_HIGH)" SYNTH_TIE_LOW="$(SYNTH_TIE_LOW)" \
	SYNTH_INCLUDES="$(RTL_INCLUDES)" SYNTH_FILES="$(RTL_FILES)" SYNTH_SDC=$(FLOW_SDC) \
	$(SYNTH_EXE) tools/synth.tcl > $(SYNTH_DIR)/synth.log 2>&1 || (tail -20 $(SYNTH_DIR)/synth.log; exit 1)
	grep -h "^synth:" $(SYNTH_DIR)/synth.log

# Place and route through the stock flow
# The routed hold repair pads only the ends below its margin, where laypnr would otherwise resize thousands
# of cells on paths that meet
FLOW_TOOLS = OPENROAD_EXE=$(PNR_EXE) NUM_CORES=$(TOOL_THREADS) ECO_HOLD_OPTIONS=-hold_missed_only

# Floorplan check, with CHECK_DEF, CHECK_CONFIG and CHECK_COUNTS in the environment
RUN_CHECK_FLOORPLAN = STACK_DIR=$(abspath $(STACK_DIR)) NUM_CORES=$(TOOL_THREADS) $(PNR_EXE) -exit scripts/check_floorplan.tcl

# Placement report
RUN_REPORT_PLACE = STACK_DIR=$(abspath $(STACK_DIR)) NUM_CORES=$(TOOL_THREADS) $(PNR_EXE) -exit flow/report_place.tcl

# Static drop estimate
RUN_REPORT_IR = STACK_DIR=$(abspath $(STACK_DIR)) NUM_CORES=$(TOOL_THREADS) $(PNR_EXE) -exit flow/report_ir.tcl

# Layout picture, which laypnr does not draw
RUN_PICTURE = STACK_DIR=$(abspath $(STACK_DIR)) QT_QPA_PLATFORM=offscreen openroad -no_splash -exit flow/picture.tcl

# SLVT share of a placed or routed database, with COUNT_DB and SLVT_LIMIT_PCT in the environment
RUN_COUNT_VT = $(PNR_EXE) -exit flow/count_vt.tcl

# Copy of a database with every standard cell on its SLVT twin, with COUNT_DB and BAD_DB in the environment
RUN_SLVT_BAD = $(PNR_EXE) -exit flow/slvt_bad.tcl

# Further tool set-ups, one file per task
include $(filter-out tools/tools.mk,$(sort $(wildcard tools/*.mk)))
