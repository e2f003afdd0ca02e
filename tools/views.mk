# Hand-off views in laypnr

# Abstract or timing model of the routed design, with VIEWS_KIND, VIEWS_DB, VIEWS_OUTPUT and, for a model,
# VIEWS_CORNER, VIEWS_SDC and VIEWS_MODE in the environment. Each call is a session of its own.
VIEWS_THREADS = 4
RUN_VIEWS = STACK_DIR=$(abspath $(STACK_DIR)) VIEWS_DESIGN=$(DESIGN) NUM_CORES=$(VIEWS_THREADS) \
            $(PNR_EXE) -threads $(VIEWS_THREADS) -exit flow/views.tcl

# Constraints of one mode on the final netlist, with CHECK_NETLIST and CHECK_SDC in the environment
RUN_CHECK_SDC = STACK_DIR=$(abspath $(STACK_DIR)) CHECK_DESIGN=$(DESIGN) NUM_CORES=$(VIEWS_THREADS) \
                $(PNR_EXE) -threads $(VIEWS_THREADS) -exit scripts/check_sdc.tcl
