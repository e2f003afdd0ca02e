# Placement settings

# Spread the cells to the utilization of the free rows, with timing and routing in view. The clock period,
# 0.709 ns, comes from the constraints.
export PLACE_DENSITY = 0.62
export GPL_TIMING_DRIVEN = 1
export GPL_ROUTABILITY_DRIVEN = 1
