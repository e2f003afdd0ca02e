# Placement settings

# Spread the cells to the utilization of the free rows, with timing and routing in view. The clock period,
# 0.709 ns, comes from the constraints.
export PLACE_DENSITY = 0.62
export GPL_TIMING_DRIVEN = 1
export GPL_ROUTABILITY_DRIVEN = 1
# Swell cells against 90% of the routing capacity, not all of it. At the full aim, the placer's estimate
# ended with its top 1% of gcells at 1.01 of capacity, and the whole global route kept one gcell edge a
# track over capacity in the tracker area.
export GLOBAL_PLACEMENT_ARGS = -routability_target_rc_metric 0.9

# Repair setup once the cells are legal, since the stock flow waits for the tree
export POST_DETAIL_PLACE_TCL = $(PROJECT_DIR)/flow/place_repair.tcl

# Stitch the scan chains by the places of the first global placement
export POST_GLOBAL_PLACE_TCL = $(PROJECT_DIR)/flow/scan_stitch.tcl
export SCAN_CHAINS = 16
export SCAN_OUT_BUFFER = BUFx4_ASAP7_75t_R
