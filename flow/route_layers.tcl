# Routing layers

# Keep signals on M2 to M7 and the clock trunks on the layers the tree was estimated on
set_routing_layers -signal $::env(SIGNAL_ROUTING_LAYERS) -clock $::env(CLOCK_ROUTING_LAYERS)
