# Routing settings

# Layers of signals and clock trunks
export PRE_GLOBAL_ROUTE_TCL = $(PROJECT_DIR)/flow/route_layers.tcl
export M6_ROUTING_ADJUSTMENT = 0.10
# Route the repaired placement again as a whole, so that detailed routing follows guides without overflow.
# Without timing, the routes of critical nets leave the crowded mouth of the tap strip free.
export POST_GLOBAL_ROUTE_TCL = $(PROJECT_DIR)/flow/route_whole.tcl
export ROUTE_WHOLE_ARGS = -critical_nets_percentage 0
# Rounds of relief where the whole route leaves an edge over capacity: cells within reach of the edge are
# legalized again with room on each side (sites), and the placement is routed again as a whole.
export ROUTE_RELIEF_ROUNDS = 3
export ROUTE_RELIEF_REACH = 1.5
export ROUTE_RELIEF_PAD = 1

# Hold repair on the routed wires, for the few paths that routing takes below zero
# The repair times an extraction made as sign-off makes it, in OpenROAD. Its margins are the 2 ps that sign-off
# is to find and the 1.6 ps by which the repair's session read a tap input better than sign-off, rounded up.
export POST_DETAIL_ROUTE_TCL = $(PROJECT_DIR)/flow/route_eco.tcl
export ECO_EXTRACT_EXE ?= openroad
export ECO_HOLD_MARGIN = 4
# Shift-mode input paths below this hold margin get slower threshold cells where setup has room
export ECO_SHIFT_HOLD_MARGIN = 4
export ECO_SWAP_SETUP_KEEP = 25
export ECO_SHIFT_ROUNDS = 6
# Functional input paths below this setup margin get faster threshold cells where shift-mode hold has room
export ECO_INPUT_SETUP_MARGIN = 5
