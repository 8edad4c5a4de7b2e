# Top placement on the router

TOP_PROJECT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)
FLOW_HOME ?= /opt/orfs/flow
PNR_EXE ?= /usr/local/bin/laypnr
PNR_THREADS ?= 8

TOP_CONFIG := $(TOP_PROJECT)/flow/mlse_top/config.mk
TOP_WORK ?= $(TOP_PROJECT)/build/mlse_top/flow
TOP_RESULTS = $(TOP_WORK)/results/asap7/mlse_top/base
TOP_REPORTS = $(TOP_WORK)/reports/asap7/mlse_top/base
TOP_NETLIST ?= $(TOP_PROJECT)/build/mlse_top/synth/mlse_top.v
TOP_SDC ?= $(TOP_PROJECT)/constraints/mlse_top.sdc
TOP_TILE_VIEWS ?= $(TOP_PROJECT)/build/mlse_tile/views-top

# Settings of the router's own, stored in the database at the floorplan
TOP_PNR_HOOKS = POST_FLOORPLAN_TCL=$(TOP_PROJECT)/tools/top_opt.tcl

# Stock flow on the router's executable, at a fixed thread count
TOP_ORFS = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
  DESIGN_CONFIG=$(TOP_CONFIG) \
  WORK_HOME=$(TOP_WORK) \
  OPENROAD_EXE=$(PNR_EXE) \
  NUM_CORES=$(PNR_THREADS) \
  SYNTH_NETLIST_FILES=$(abspath $(TOP_NETLIST)) \
  SDC_FILE=$(abspath $(TOP_SDC)) \
  TOP_TILE_VIEWS=$(abspath $(TOP_TILE_VIEWS)) \
  $(TOP_PNR_HOOKS)

.PHONY: top-place top-timing top-clean

# Floorplan, tiles, pins, grid, global placement, repair and detailed placement
# The netlist comes from synthesis, handed to the flow as its synthesis results.
top-place:
	mkdir -p $(TOP_RESULTS)
	cp $(TOP_NETLIST) $(TOP_RESULTS)/1_2_yosys.v
	cp $(TOP_SDC) $(TOP_RESULTS)/1_2_yosys.sdc
	$(TOP_ORFS) do-1_synth do-floorplan do-place
	$(TOP_ORFS) 2_floorplan.odb.def 3_place.odb.def
	cp $(TOP_RESULTS)/2_floorplan.odb.def $(TOP_WORK)/floorplan.def
	cp $(TOP_RESULTS)/3_place.odb.def $(TOP_WORK)/placed.def

# Slow-corner timing of a stage in both modes, on the tile's model
TOP_STAGE ?= 3_place
top-timing:
	mkdir -p $(TOP_REPORTS)
	for mode in func shift; do \
	  TOP_DB=$(TOP_RESULTS)/$(TOP_STAGE).odb TOP_MODE=$$mode TOP_SDC=$(abspath $(TOP_SDC)) \
	  TOP_REPORT=$(TOP_REPORTS)/timing_$(TOP_STAGE)_$$mode.rpt \
	  $(TOP_ORFS) run RUN_SCRIPT=$(TOP_PROJECT)/flow/mlse_top/report_timing.tcl \
	    RUN_LOG_NAME_STEM=timing_$(TOP_STAGE)_$$mode || exit 1; \
	done

top-clean:
	rm -rf $(TOP_WORK)

include $(TOP_PROJECT)/flow/mlse_top/picture.mk
