# Routing settings

# Layers of signals and clock trunks
export PRE_GLOBAL_ROUTE_TCL = $(PROJECT_DIR)/flow/route_layers.tcl
export M6_ROUTING_ADJUSTMENT = 0.10


# Hold repair on the routed wires, for the few paths that routing takes below zero
export POST_DETAIL_ROUTE_TCL = $(PROJECT_DIR)/flow/route_eco.tcl
export ECO_HOLD_MARGIN = 5
export ECO_INPUT_CREDIT = 25
