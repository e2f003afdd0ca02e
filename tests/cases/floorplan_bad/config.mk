# Bad floorplan settings
export FLOOR_CORE_WIDTH = 196.722
export FLOOR_CORE_HEIGHT = 245.97
export FLOOR_ASPECT = 1.25
export FLOOR_MARGIN = 2.16
export MAX_ROUTING_LAYER = M9
export BANK_CHANNEL = 12
export MACRO_HALO = 1.0
