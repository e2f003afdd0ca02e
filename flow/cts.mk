# Clock tree settings

# Timing repair waits for POST_CTS_TCL, which first hangs the SRAMs on the tree, balances the two trees and
# reads the constraints again, so that the port budgets count from the built tree.
export PRE_CTS_TCL = $(PROJECT_DIR)/flow/cts_pre.tcl
export POST_CTS_TCL = $(PROJECT_DIR)/flow/cts_post.tcl
export FLOW_CONSTRAINTS := $(PROJECT_DIR)/constraints/redstart_dpc.flow.sdc
export SIGNAL_ROUTING_LAYERS := $(MIN_ROUTING_LAYER)-$(MAX_ROUTING_LAYER)
export CLOCK_ROUTING_LAYERS = M5-M6
export CLOCK_WIRE_LAYERS = M6 M5
export CLOCK_BALANCE_CELL = BUFx4_ASAP7_75t_R
export SRAM_CLOCK_CELL = BUFx6f_ASAP7_75t_R
export CLOCK_BALANCE_TOLERANCE = 20
export SKIP_CTS_REPAIR_TIMING = 1
export HOLD_SLACK_MARGIN = 10
export SCAN_BALANCE_CELL = BUFx2_ASAP7_75t_R
export SCAN_ROOT_CELL = BUFx12f_ASAP7_75t_R
# Bound the skew, which the tree builder would otherwise spend on setup at the cost of thousands of hold
# buffers on the scan paths, and keep the clock muxes whole, so that scan_clk reaches one mux a tree.
export CTS_ARGS = -sink_clustering_enable -repair_clock_nets -no_gate_clones -max_skew 30
