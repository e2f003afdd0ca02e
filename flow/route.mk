# Routing settings

# Layers of signals and clock trunks
export PRE_GLOBAL_ROUTE_TCL = $(PROJECT_DIR)/flow/route_layers.tcl
export M6_ROUTING_ADJUSTMENT = 0.10

