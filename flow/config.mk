# Redstart-DPC layout settings

PROJECT_DIR := $(abspath $(dir $(DESIGN_CONFIG))..)
BUILD_DIR ?= $(PROJECT_DIR)/build

# Design and platform
export DESIGN_NAME = redstart_dpc
export DESIGN_NICKNAME = redstart_dpc
export PLATFORM = asap7
export PLATFORM_DIR = $(BUILD_DIR)/stack/asap7
export SDC_FILE = $(PROJECT_DIR)/constraints/redstart_dpc.flow.sdc
export VERILOG_FILES = $(BUILD_DIR)/synth/redstart_dpc.v
export NUM_CORES = 8

# Cells
# LVT comes first, so taps, ties and fill are LVT. Repair may use SLVT, and flow/count_vt.tcl holds the
# placed and routed cells to the specification's 32% SLVT.
export ASAP7_USE_VT = LVT RVT SLVT
override export DONT_USE_CELLS = *x1p*_ASAP7* *xp*_ASAP7* DFFHQx4* DFFASRHQN* DFFL* DHL* DLL* ICG*
export ADDITIONAL_LEFS = $(PLATFORM_DIR)/lef/fakeram_256x64.lef $(PLATFORM_DIR)/lef/fakeram7_256x34.lef
export ADDITIONAL_LIBS = $(PLATFORM_DIR)/lib/NLDM/fakeram_256x64.lib $(PLATFORM_DIR)/lib/NLDM/fakeram7_256x34.lib

# Corners
export CORNERS = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)

# Floorplan
# The core keeps the size derived from the RTL freeze netlist at 66% utilization, whatever the netlist. Width
# and height are whole sites (0.054 um) and rows (0.27 um). FLOOR_ASPECT is the ratio that the floorplan check
# holds the outline to.
export FLOOR_CORE_WIDTH = 196.722
export FLOOR_CORE_HEIGHT = 245.97
export FLOOR_ASPECT = 1.25
export FLOOR_MARGIN = 2.16
export TAP_STRIP = 18
export CORNER_WIDTH = 55
export CORNER_HEIGHT = 37
export BANK_CHANNEL = 12
export BANK_ROW_GAP = 0.54
export MACRO_HALO = 1.0
export CHANNEL_MOUTH = 4.0
export ARRAY_EDGE_STRIP = 4.0
# The macros are placed by script, and the channels are narrower than the macro placer's default halo.
export MACRO_PLACE_HALO = 0 0
export PRE_FLOORPLAN_TCL = $(PROJECT_DIR)/flow/floorplan.tcl
export POST_FLOORPLAN_TCL = $(PROJECT_DIR)/flow/scan_swap.tcl
export IO_CONSTRAINTS = $(PROJECT_DIR)/flow/pins.tcl
export MACRO_PLACEMENT_TCL = $(PROJECT_DIR)/flow/macros.tcl
export TAPCELL_TCL = $(PROJECT_DIR)/flow/tapcell.tcl

# Pins
export PIN_LAYERS_WEST = M4 M6
export PIN_LAYERS_NS = M5
export PIN_NORTH_PITCH = 0.48
export IO_PLACER_H = M4 M6
export IO_PLACER_V = M5

# Power grid
# Each SRAM column has M7 straps of both rails within 5.4 um. The straps leave 89% of the M5, 91% of the M6
# and 87% of the M7 tracks to the signals.
export PDN_TCL = $(PROJECT_DIR)/flow/pdn.tcl
export PDN_M5_WIDTH = 0.12
export PDN_M5_PITCH = 5.4
export PDN_SRAM_M5_PITCH = 5.4
export PDN_M6_WIDTH = 0.288
export PDN_M6_PITCH = 10.8
export PDN_M7_WIDTH = 0.544
export PDN_M7_PITCH = 10.8

# Routing layers
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M7

# Placement settings
include $(PROJECT_DIR)/flow/place.mk

# Clock tree and routing settings
include $(PROJECT_DIR)/flow/cts.mk
include $(PROJECT_DIR)/flow/route.mk
