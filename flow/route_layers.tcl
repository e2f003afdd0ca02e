# Routing layers

# Keep signals on M2 to M7 and the clock trunks on the layers the tree was estimated on
set_routing_layers -signal $::env(SIGNAL_ROUTING_LAYERS) -clock $::env(CLOCK_ROUTING_LAYERS)

# Give M6 more of its tracks over the SRAMs
# The SRAMs block M1 to M4, so M6 is the only east-west layer across the bank array, and the first global
# route overflowed there along the array's west edge with the platform's 25% reserve on every layer.
set_global_routing_layer_adjustment M6 $::env(M6_ROUTING_ADJUSTMENT)
