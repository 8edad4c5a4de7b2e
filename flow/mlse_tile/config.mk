# Tile flow settings

FLOW_DIR := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))
PROJECT_DIR := $(abspath $(FLOW_DIR)/../..)
export FLOW_COMMON = $(PROJECT_DIR)/flow/common

# Design
export PLATFORM = asap7
export DESIGN_NAME = mlse_tile
export DESIGN_NICKNAME = mlse_tile
export SYNTH_NETLIST_FILES = $(PROJECT_DIR)/build/mlse_tile/synth/mlse_tile.v
export SDC_FILE = $(PROJECT_DIR)/constraints/mlse_tile.sdc
export TILE_SDC = $(SDC_FILE)

# Build folder
export WORK_HOME = $(PROJECT_DIR)/build/mlse_tile/flow

# Libraries and corners
# The netlist is LVT, which also gives the flops and the clock tree. Repair may
# move cells on failing paths to SLVT. It sees the slow and the fast corner.
export ASAP7_USE_VT = LVT SLVT
export CORNER = WC
export CORNERS = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES)

# Floorplan
# The outline is fixed; utilization and aspect are the targets it was derived
# from, which the floorplan reports and checks.
export TILE_DIE_WIDTH = 37.152
export TILE_DIE_HEIGHT = 181.440
export TILE_UTILIZATION = 57
export TILE_ASPECT = 5
export TILE_CORE_MARGIN = 0.54
export PRE_FLOORPLAN_TCL = $(FLOW_DIR)/floorplan.tcl
export POST_FLOORPLAN_TCL = $(FLOW_DIR)/post_floorplan.tcl
export TAPCELL_TCL = $(FLOW_COMMON)/tapcell.tcl
export PDN_TCL = $(FLOW_DIR)/pdn.tcl
export POST_PDN_TCL = $(FLOW_DIR)/pins.tcl

# Placement
export PLACE_DENSITY = 0.66
export POST_GLOBAL_PLACE_TCL = $(FLOW_DIR)/scan_stitch.tcl
export POST_RESIZE_TCL = $(FLOW_DIR)/post_resize.tcl

# Wire estimates
export LAYER_PARASITICS_FILE = $(FLOW_DIR)/parasitics.tcl

# Clock tree
export PRE_CTS_TCL = $(FLOW_DIR)/clock_trunk.tcl
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL = $(FLOW_DIR)/post_cts.tcl
# Setup repair before routing aims 10 ps past zero, because the extracted
# routes take back most of it. Hold repair on the tree only mends what misses
# on placement estimates: the global route then took up to 17 ps from single
# ends but less than 1 ps at the median, so any margin here buys buffers that
# the later steps don't need.
export SETUP_SLACK_MARGIN = 10
export HOLD_SLACK_MARGIN = 0
# Chains stitched again along the tree's leaves
export TILE_SCAN_ORDER = 1

# Routing
# A hold repair of its own on the global route, with a margin that detailed
# routing leaves positive
# On release 1.0's layout, detailed routing took at most 5.4 ps of hold from
# an end, 2.4 ps from one end in a hundred and nothing at the median, so 3 ps
# here leaves the last few ends to the repair on the extracted routes.
export POST_GLOBAL_ROUTE_TCL = $(FLOW_DIR)/post_grt.tcl
export TILE_ROUTED_HOLD_MARGIN = 3
# Hold repair of the routed tile on extracted wires
# The router's timer reads hold at FF about 0.7 ps above the sign-off's, so
# the repair aims 2 ps past zero.
export TILE_ECO_HOLD_MARGIN = 2
# The router's timer reads the lane and slot outputs up to 10 ps later than
# the sign-off's, since it takes the reference register's early clock for
# their required time, so the routed repair leaves setup misses of that size
# alone.
export TILE_ECO_SETUP_MARGIN = -10
# Signals start on M2, as in the kit's stock blocks: router wires on M1 over
# the cells' pins broke the deck's rule V0.M1.AUX.3.
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M6
export MIN_CLK_ROUTING_LAYER = M4
