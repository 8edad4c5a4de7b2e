# Project checks that run the router

CHECKS_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)
PNR_EXE ?= laypnr
PYTHON ?= python3

.PHONY: scan-sim-tile scan-sim-top flat-timing

# Scan shift through every chain of a level's latest database
# The top's run writes the tile's netlist too and simulates both together.
scan-sim-tile:
	PNR_EXE=$(PNR_EXE) $(PYTHON) $(CHECKS_ROOT)/scripts/scan_shift_sim.py --level tile

scan-sim-top:
	PNR_EXE=$(PNR_EXE) $(PYTHON) $(CHECKS_ROOT)/scripts/scan_shift_sim.py --level top

# Tile models against flat timing on every tile pin, both modes, SS and FF
flat-timing:
	PNR_EXE=$(PNR_EXE) $(PYTHON) $(CHECKS_ROOT)/scripts/flat_timing.py

# Earliest changes at the tile's inputs in the routed top, at FF, against the
# tile's minimum input delays
INPUT_ARRIVALS := $(CHECKS_ROOT)/build/checks/input-arrivals
.PHONY: input-arrivals
input-arrivals:
	mkdir -p $(INPUT_ARRIVALS)
	HOLD_DB=$(TILE_RESULTS)/6_final.odb HOLD_CORNER=ff HOLD_PARASITICS=$(TILE_RESULTS)/6_final.spef \
	HOLD_FROM_PORTS="*_lane_in* *_slot_in* sym_* cfg_*" HOLD_SDC=$(TILE_SDC) \
	HOLD_OUTPUT=$(INPUT_ARRIVALS)/tile_inputs.tsv \
	  $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile DESIGN_CONFIG=$(TILE_CONFIG) \
	    OPENROAD_EXE=$(PNR_EXE) NUM_CORES=$(PNR_THREADS) \
	    run RUN_SCRIPT=$(CHECKS_ROOT)/scripts/hold_slack.tcl RUN_LOG_NAME_STEM=input_arrivals_tile
	HOLD_DB=$(TOP_RESULTS)/6_final.odb HOLD_CORNER=ff HOLD_PARASITICS=$(TOP_RESULTS)/6_final.spef \
	HOLD_SLACK_LIMIT=400 HOLD_EXTRA_LIBS=$(abspath $(TOP_TILE_VIEWS))/mlse_tile_ff.lib HOLD_SDC=$(abspath $(TOP_SDC)) \
	HOLD_OUTPUT=$(INPUT_ARRIVALS)/top_endpoints.tsv \
	  $(TOP_ORFS) run RUN_SCRIPT=$(CHECKS_ROOT)/scripts/hold_slack.tcl RUN_LOG_NAME_STEM=input_arrivals_top
	$(PYTHON) $(CHECKS_ROOT)/scripts/input_arrivals.py --tile $(INPUT_ARRIVALS)/tile_inputs.tsv \
	  --top $(INPUT_ARRIVALS)/top_endpoints.tsv --tile-sdc $(TILE_SDC) --report $(INPUT_ARRIVALS)/report.csv
