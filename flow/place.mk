# Placement settings

# Spread the cells to the utilization of the free rows, with timing and routing in view. The clock period,
# 0.709 ns, comes from the constraints.
export PLACE_DENSITY = 0.62
export GPL_TIMING_DRIVEN = 1
export GPL_ROUTABILITY_DRIVEN = 1

# Repair setup once the cells are legal, since the stock flow waits for the tree
export POST_DETAIL_PLACE_TCL = $(PROJECT_DIR)/flow/place_repair.tcl

# Stitch the scan chains by the places of the first global placement
export POST_GLOBAL_PLACE_TCL = $(PROJECT_DIR)/flow/scan_stitch.tcl
export SCAN_CHAINS = 16
export SCAN_OUT_BUFFER = BUFx4_ASAP7_75t_R
