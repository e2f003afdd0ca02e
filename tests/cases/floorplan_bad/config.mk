# Bad floorplan settings
export FLOOR_UTILIZATION = 0.66
export FLOOR_ASPECT = 1.25
export MAX_ROUTING_LAYER = M9
export BANK_CHANNEL = 12
export MACRO_HALO = 1.0
