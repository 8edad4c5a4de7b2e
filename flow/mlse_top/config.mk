# Top flow settings

TOP_FLOW_DIR := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))
PROJECT_DIR := $(abspath $(TOP_FLOW_DIR)/../..)
TOP_TILE_VIEWS ?= $(PROJECT_DIR)/build/mlse_tile/views

# Design
export PLATFORM = asap7
export DESIGN_NAME = mlse_top
export DESIGN_NICKNAME = mlse_top
export SYNTH_NETLIST_FILES = $(PROJECT_DIR)/build/mlse_top/synth/mlse_top.v
export SDC_FILE = $(PROJECT_DIR)/constraints/mlse_top.sdc

# Tile views
export ADDITIONAL_LEFS = $(TOP_TILE_VIEWS)/mlse_tile.lef
export ADDITIONAL_LIBS = $(TOP_TILE_VIEWS)/mlse_tile_ss.lib

# Libraries at the slow corner
export CORNER = WC
export ASAP7_USE_VT = LVT RVT SLVT

# Cells that synthesis bars, flops without a scan twin among them
# The platform sets this list after the design does, so only an override holds.
override export DONT_USE_CELLS = *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DHL* DLL* \
  DFFHQNx2_* DFFHQNx3_* DFFHQx4_* DFFLQ*

# Outline
export PRE_FLOORPLAN_TCL = $(TOP_FLOW_DIR)/outline.tcl
export TOP_CHANNEL_WIDTH = 7.0
export TOP_CHANNEL_MAX = 8.0
export TOP_NORTH_BAND = 10.0
export TOP_SOUTH_BAND = 5.0
export TOP_END_STRIP = 3.0
export TOP_CORE_MARGIN = 1.0

# Tiles, channels and bands
export FOOTPRINT_TCL = $(TOP_FLOW_DIR)/floorplan.tcl
export MACRO_ROWS_HALO_X = 0.5
export MACRO_ROWS_HALO_Y = 0.27
export TOP_SOUTH_CELLS = g_output* fec_valid*
export TOP_MIDDLE_CELLS = u_metrics* u_boundary* u_config* u_reset_sync* internal_rst_n* valid* packet_valid*
export TOP_INPUT_CELLS = g_input?%d?.*
export TOP_MIDDLE_DENSITY = 0.5

# Pins
export IO_CONSTRAINTS = $(TOP_FLOW_DIR)/pins.tcl
export TOP_PIN_LAYER = M5
export TOP_CLOCK_PIN = clk
export TOP_TILE_BUSES = eq_data fec_data
export TOP_SOUTH_PINS = fec_*
export TOP_MIDDLE_PIN_TRACKS = 4
export TOP_PIN_GAP_TRACKS = 1

# Rows, taps and power grid
export TAPCELL_TCL = $(TOP_FLOW_DIR)/tapcell.tcl
export PDN_TCL = $(TOP_FLOW_DIR)/pdn.tcl
export TOP_M7_PAIRS_PER_TILE = 3

# Routing layers, with power alone on M8 and M9
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M7

# Placement
# A register stands right at every port, so the ports get no buffers of their own.
export DONT_BUFFER_PORTS = 1
export PLACE_DENSITY = 0.60
export POST_GLOBAL_PLACE_TCL = $(TOP_FLOW_DIR)/drop_regions.tcl
export POST_DETAIL_PLACE_TCL = $(TOP_FLOW_DIR)/repair_placed.tcl

# Final report
export PRE_FINAL_REPORT_TCL = $(TOP_FLOW_DIR)/layer_rc.tcl
