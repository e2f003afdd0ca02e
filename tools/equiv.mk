# Equivalence set-up for the Makefile

EQUIV_EXE ?= eqcheck
EQUIV_THREADS = 4
EQUIV_WALL_S = 900
EQUIV_DIR = $(BUILD_DIR)/checks/equiv
EQUIV_SYNTH = $(EQUIV_DIR)/synth
EQUIV_REF = $(EQUIV_DIR)/ref

# Slow-corner cells of every Vt, and the SRAMs last
EQUIV_LIB_DIR = $(realpath $(STACK_DIR)/lib/NLDM)
EQUIV_LIBERTY = $(foreach vt,LVT RVT SLVT,\
                  $(EQUIV_LIB_DIR)/asap7sc7p5t_AO_$(vt)_SS_nldm_211120.lib.gz \
                  $(EQUIV_LIB_DIR)/asap7sc7p5t_INVBUF_$(vt)_SS_nldm_220122.lib.gz \
                  $(EQUIV_LIB_DIR)/asap7sc7p5t_OA_$(vt)_SS_nldm_211120.lib.gz \
                  $(EQUIV_LIB_DIR)/asap7sc7p5t_SIMPLE_$(vt)_SS_nldm_211120.lib.gz \
                  $(EQUIV_LIB_DIR)/asap7sc7p5t_SEQ_$(vt)_SS_nldm_220123.lib) \
                $(foreach macro,$(SYNTH_MACROS),$(EQUIV_LIB_DIR)/$(macro).lib)

# Synthesis as in tools.mk, with the stages that guide eqcheck
$(EQUIV_SYNTH)/stages/hints.lec: $(RTL_FILES) $(DESIGN_JSON) $(FLOW_SDC) tools/synth.tcl tools/equiv/stages.tcl $(STACK_DONE)
	rm -rf $(EQUIV_SYNTH)
	mkdir -p $(EQUIV_SYNTH)
	DESIGN_NAME=$(DESIGN) SYNTH_DIR=$(abspath $(EQUIV_SYNTH)) PLATFORM_DIR=$(abspath $(STACK_DIR)) \
	NUM_CORES=$(EQUIV_THREADS) SYNTH_VT="$(SYNTH_VT)" SYNTH_SLVT_MAX=$(SYNTH_SLVT_MAX) SYNTH_MACROS="$(SYNTH_MACROS)" \
	TECH_LEF=$(abspath $(STACK_DIR))/lef/asap7_tech_1x_201209.lef SYNTH_LEFS="$(abspath $(SYNTH_LEFS))" \
	SYNTH_DONT_USE="$(SYNTH_DONT_USE)" SYNTH_TIE_HIGH="$(SYNTH_TIE_HIGH)" SYNTH_TIE_LOW="$(SYNTH_TIE_LOW)" \
	SYNTH_INCLUDES="$(RTL_INCLUDES)" SYNTH_FILES="$(RTL_FILES)" SYNTH_SDC=$(FLOW_SDC) \
	EQUIV_STAGES=$(abspath $(EQUIV_SYNTH))/stages \
	$(SYNTH_EXE) tools/equiv/stages.tcl > $(EQUIV_SYNTH)/synth.log 2>&1 || (tail -20 $(EQUIV_SYNTH)/synth.log; exit 1)
	grep -h "^synth:\|^equiv:" $(EQUIV_SYNTH)/synth.log

# Reference from the RTL, without the scan outputs that the chains drive only after layout
$(EQUIV_REF)/ref.v: $(RTL_FILES) $(DESIGN_JSON) $(STACK_DONE)
	mkdir -p $(EQUIV_REF)
	$(SYNTH_EXE) ref --top $(DESIGN) $(addprefix --lib ,$(EQUIV_LIBERTY)) --remove-port scan_out \
	    --threads $(EQUIV_THREADS) --findings $(EQUIV_REF)/ref.findings -o $@ $(RTL_FILES) \
	    > $(EQUIV_REF)/ref.log 2>&1 || (tail -20 $(EQUIV_REF)/ref.log; exit 1)
	echo "equiv: reference $@, findings: $$(cut -d' ' -f1 $(EQUIV_REF)/ref.findings | sort | uniq -c | tr -s ' \n' ' ')"

EQUIV_INPUTS = $(EQUIV_SYNTH)/stages/hints.lec $(EQUIV_REF)/ref.v

# Proof of a netlist against the RTL in a folder of its own: $(EQUIV_RUN) [--expect-difference] FOLDER NETLIST
EQUIV_RUN = EQUIV_EXE=$(EQUIV_EXE) EQUIV_TOP=$(DESIGN) EQUIV_REF=$(abspath $(EQUIV_REF)) \
            EQUIV_STAGES=$(abspath $(EQUIV_SYNTH))/stages EQUIV_LIBERTY="$(strip $(EQUIV_LIBERTY))" \
            EQUIV_THREADS=$(EQUIV_THREADS) EQUIV_WALL_S=$(EQUIV_WALL_S) tools/equiv/run.sh
