# Top flow settings

TOP_FLOW_DIR := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))
PROJECT_DIR := $(abspath $(TOP_FLOW_DIR)/../..)
export TOP_TILE_VIEWS ?= $(PROJECT_DIR)/build/mlse_tile/views-top

# Design
export PLATFORM = asap7
export DESIGN_NAME = mlse_top
export DESIGN_NICKNAME = mlse_top
export SYNTH_NETLIST_FILES = $(PROJECT_DIR)/build/mlse_top/synth/mlse_top.v
export SDC_FILE = $(PROJECT_DIR)/constraints/mlse_top.sdc
export TOP_SDC = $(SDC_FILE)

# Tile views
# The flow leaves scan_en free, so that shift paths get hold repair, and so
# reads the tile's func models. The models for both modes would add the arcs
# that only shift has, such as lanes into registers whose gates func never
# opens, and repair would chase them at the func period.
export ADDITIONAL_LEFS = $(TOP_TILE_VIEWS)/mlse_tile.lef
export ADDITIONAL_LIBS = $(TOP_TILE_VIEWS)/mlse_tile_ss_func.lib
export ADDITIONAL_GDS = $(TOP_TILE_VIEWS)/mlse_tile.gds

# Libraries and corners
# Repair sees the slow corner for setup and the fast one for hold, each with
# the tile's model of that corner.
export CORNER = WC
export ASAP7_USE_VT = LVT RVT SLVT
export CORNERS = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(TOP_TILE_VIEWS)/mlse_tile_ss_func.lib
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(TOP_TILE_VIEWS)/mlse_tile_ff_func.lib

# Cells that synthesis bars, flops without a scan twin among them
# The platform sets this list after the design does, so only an override holds.
# Repeaters stay out of SLVT: the broadcasts across the row took 1,500 SLVT
# buffers at placement, over the 25 % share, for little speed. The 3-3 complex
# gates stay out as in synthesis, because the router left shorts on their pins.
# Of the platform's barred xp cells, the kit's delay cells HB1xp67 to HB4xp67
# are let through, since an eq_data input needs 120 to 160 ps at TT before its
# register, which took strings of seven small buffers.
override export DONT_USE_CELLS = *x1p*_ASAP7* \
  *xp2_ASAP7* *xp25_ASAP7* *xp33_ASAP7* *xp5_ASAP7* *xp75_ASAP7* \
  INVxp67_* NAND2xp67_* NOR2xp67_* AOI31xp67_* OAI31xp67_* \
  SDF* ICG* DHL* DLL* \
  DFFHQNx2_* DFFHQNx3_* DFFHQx4_* DFFLQ* \
  BUF*_ASAP7_75t_SL HB*_ASAP7_75t_SL INV*_ASAP7_75t_SL \
  OA33* AO33*

# Outline
export PRE_FLOORPLAN_TCL = $(TOP_FLOW_DIR)/outline.tcl
# The outline is fixed; the tiles, channels and bands below must give exactly this.
export TOP_DIE_WIDTH = 706.726
export TOP_DIE_HEIGHT = 198.910
export TOP_CHANNEL_WIDTH = 7.0
export TOP_CHANNEL_MAX = 8.0
export TOP_NORTH_BAND = 10.0
export TOP_SOUTH_BAND = 5.0
export TOP_END_STRIP = 3.0
export TOP_CORE_MARGIN = 1.0

# Scan swap and port buffers
export POST_FLOORPLAN_TCL = $(TOP_FLOW_DIR)/post_floorplan.tcl
export TOP_BUFFERED_INPUTS = eq_valid eq_cfg rst_n scan_in*
export TOP_PORT_BUFFER = BUFx12f_ASAP7_75t_L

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
# The symbol and decision buses stand over their tile pins. The test pins stand
# at the middle of the north edge with the clock, as the requirements ask; each
# chain's pair on the side of its tile.
export TOP_TILE_BUSES = eq_data fec_data
export TOP_TEST_BUSES = scan_in scan_out
export TOP_SOUTH_PINS = fec_*
export TOP_MIDDLE_PIN_TRACKS = 4
export TOP_PIN_GAP_TRACKS = 1

# Rows, taps and power grid
export TAPCELL_TCL = $(TOP_FLOW_DIR)/tapcell.tcl
export PDN_TCL = $(TOP_FLOW_DIR)/pdn.tcl
export TOP_M7_PAIRS_PER_TILE = 3
# Four pairs of M3 straps feed each channel's rows; with three, the 7/8
# channel's repair buffers dropped VSS by 2.64 % against 2.5 %.
export TOP_CHANNEL_STRAP_PAIRS = 4

# Routing layers, with power alone on M8 and M9
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M7

# Placement
# A register stands right at nearly every port, so the flow buffers no port;
# the floorplan step buffers the few that meet logic.
export DONT_BUFFER_PORTS = 1
export PLACE_DENSITY = 0.60
export POST_GLOBAL_PLACE_TCL = $(TOP_FLOW_DIR)/post_global_place.tcl
export PRE_DETAIL_PLACE_TCL = $(TOP_FLOW_DIR)/padding.tcl
export POST_DETAIL_PLACE_TCL = $(TOP_FLOW_DIR)/repair_placed.tcl

# Clock tree
# The tiles get an even tree of their own, cut in steps of at most 90 um, and
# delay buffers at the port bring the middle of the tiles' register arrivals to
# that of the top's flops. Tiles 3 and 11, whose level 3 nodes read the level 2
# lanes across a whole tile, and tiles 0 and 15, which take the level broadcast
# at the row ends, get their clock one buffer later than the other tiles.
export PRE_CTS_TCL = $(TOP_FLOW_DIR)/clock_tiles.tcl
export TOP_TILE_CLOCK_BUFFER = BUFx12f_ASAP7_75t_L
export TOP_TILE_CLOCK_SEGMENT = 90
export TOP_CLOCK_DELAY_BUFFER = BUFx4_ASAP7_75t_L
export TOP_LATE_CLOCK_TILES = 0 3 11 15
export TOP_CLOCK_MATCH_ROUNDS = 40
export TOP_CLOCK_MATCH_TOLERANCE = 5
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL = $(TOP_FLOW_DIR)/post_cts.tcl
# Hold repair before routing mends only what misses, and the repair on the
# routed top aims 2 ps past zero: on release 1.0 the 10 ps margins left the
# top's hold at +16.6 ps at FF, behind 5,488 hold buffers.
export HOLD_SLACK_MARGIN = 0

# Routing
# Every legalization keeps the complex gates' padding.
export PRE_GLOBAL_ROUTE_TCL = $(TOP_FLOW_DIR)/padding.tcl
export TOP_ROUTED_HOLD_MARGIN = 2
# The router's timer launches the port inputs from the reference register's
# early clock, the sign-off's from its late one, about 11 ps later at SS, so
# the repair of the routed top aims setup past that. At 0 the eq_cfg broadcast
# into the west input slice's clock gate read -2.2 ps in the router and
# -10.5 ps at sign-off.
export TOP_ROUTED_SETUP_MARGIN = 15
export TOP_INPUT_LAUNCH_MARGIN = 15

# Final report
export PRE_FINAL_REPORT_TCL = $(TOP_FLOW_DIR)/layer_rc.tcl
