# Layout checks in laypnr

# Clock report, with CLOCK_CORNER, CLOCK_MODE, CLOCK_SDC, CLOCK_DEF, CLOCK_SPEF and CLOCK_SKEW_LIMIT in the
# environment
CHECK_THREADS = 4
RUN_REPORT_CLOCKS = STACK_DIR=$(abspath $(STACK_DIR)) NUM_CORES=$(CHECK_THREADS) $(PNR_EXE) -exit flow/report_clocks.tcl
RUN_REPORT_TIMING_ENDS = STACK_DIR=$(abspath $(STACK_DIR)) NUM_CORES=$(CHECK_THREADS) $(PNR_EXE) -exit flow/report_timing_ends.tcl
RUN_REPORT_CROSSINGS = STACK_DIR=$(abspath $(STACK_DIR)) NUM_CORES=$(CHECK_THREADS) $(PNR_EXE) -exit flow/report_crossings.tcl
