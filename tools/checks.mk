# Project checks that run the router

CHECKS_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)
PNR_EXE ?= laypnr
PYTHON ?= python3

.PHONY: scan-sim-tile scan-sim-top flat-timing

# Scan shift through every chain of a level's latest database
# The top's run writes the tile's netlist too and simulates both together.
scan-sim-tile:
	PNR_EXE=$(PNR_EXE) $(PYTHON) $(CHECKS_ROOT)/scripts/scan_shift_sim.py --level tile --threads $(PNR_THREADS)

scan-sim-top:
	PNR_EXE=$(PNR_EXE) $(PYTHON) $(CHECKS_ROOT)/scripts/scan_shift_sim.py --level top --threads $(PNR_THREADS)

# Tile models against flat timing on every tile pin, both modes, SS and FF
flat-timing:
	PNR_EXE=$(PNR_EXE) $(PYTHON) $(CHECKS_ROOT)/scripts/flat_timing.py --threads $(PNR_THREADS)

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

# The same checks on the routed top of functional ECO 1, from its own folder
# The tile is the frozen one, taken as the frozen checks take it.
ECO1_CHECKS := $(CHECKS_ROOT)/build/mlse_top_eco1/checks
ECO1_CHECK_RESULTS := $(CHECKS_ROOT)/build/mlse_top_eco1/flow/results/asap7/mlse_top/base
ECO1_CHECK_WORK := $(CHECKS_ROOT)/build/mlse_top_eco1/flow
ECO1_CHECK_DB ?= $(ECO1_CHECK_RESULTS)/6_final.odb
ECO1_CHECK_SPEF ?= $(ECO1_CHECK_RESULTS)/6_final.spef

.PHONY: eco1-scan-sim eco1-flat-timing eco1-input-arrivals

# Scan shift through every chain, with the chain table that the layout gives
eco1-scan-sim:
	PNR_EXE=$(PNR_EXE) $(PYTHON) $(CHECKS_ROOT)/scripts/scan_shift_sim.py --level top --threads $(PNR_THREADS) \
	  --db $(ECO1_CHECK_DB) --build $(ECO1_CHECKS)/scan_top

# Tile models against flat timing, both modes, SS and FF
eco1-flat-timing:
	mkdir -p $(ECO1_CHECKS)/flat_timing
	PNR_EXE=$(PNR_EXE) $(PYTHON) $(CHECKS_ROOT)/scripts/flat_timing.py --threads $(PNR_THREADS) \
	  --top-db $(ECO1_CHECK_DB) --config $(CHECKS_ROOT)/signoff/mlse_top_eco1.toml --build $(ECO1_CHECKS)/flat_timing \
	  > $(ECO1_CHECKS)/flat_timing/report.txt 2>&1 || { cat $(ECO1_CHECKS)/flat_timing/report.txt; exit 1; }
	cat $(ECO1_CHECKS)/flat_timing/report.txt

# Earliest changes at the tile's inputs, at FF, against the tile's minimum input delays
# The tile alone is timed again, with its session's log kept here and not in the tile's folder.
ECO1_INPUT_ARRIVALS := $(ECO1_CHECKS)/input-arrivals
eco1-input-arrivals: TOP_WORK = $(ECO1_CHECK_WORK)
eco1-input-arrivals: TOP_NETLIST = $(CHECKS_ROOT)/build/mlse_top_eco1/synth/mlse_top.v
eco1-input-arrivals:
	@for file in $(ECO1_CHECK_DB) $(ECO1_CHECK_SPEF); do \
	  test -s $$file || { echo "INPUT ARRIVALS: FAIL, no $$file"; exit 1; }; \
	done
	mkdir -p $(ECO1_INPUT_ARRIVALS)
	HOLD_DB=$(TILE_RESULTS)/6_final.odb HOLD_CORNER=ff HOLD_PARASITICS=$(TILE_RESULTS)/6_final.spef \
	HOLD_FROM_PORTS="*_lane_in* *_slot_in* sym_* cfg_*" HOLD_SDC=$(TILE_SDC) \
	HOLD_OUTPUT=$(ECO1_INPUT_ARRIVALS)/tile_inputs.tsv \
	  $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile DESIGN_CONFIG=$(TILE_CONFIG) \
	    WORK_HOME=$(ECO1_INPUT_ARRIVALS)/tile OPENROAD_EXE=$(PNR_EXE) NUM_CORES=$(PNR_THREADS) \
	    run RUN_SCRIPT=$(CHECKS_ROOT)/scripts/hold_slack.tcl RUN_LOG_NAME_STEM=input_arrivals_tile
	HOLD_DB=$(ECO1_CHECK_DB) HOLD_CORNER=ff HOLD_PARASITICS=$(ECO1_CHECK_SPEF) \
	HOLD_SLACK_LIMIT=400 HOLD_EXTRA_LIBS=$(abspath $(TOP_TILE_VIEWS))/mlse_tile_ff.lib HOLD_SDC=$(abspath $(TOP_SDC)) \
	HOLD_OUTPUT=$(ECO1_INPUT_ARRIVALS)/top_endpoints.tsv \
	  $(TOP_ORFS) run RUN_SCRIPT=$(CHECKS_ROOT)/scripts/hold_slack.tcl RUN_LOG_NAME_STEM=input_arrivals_top
	$(PYTHON) $(CHECKS_ROOT)/scripts/input_arrivals.py --tile $(ECO1_INPUT_ARRIVALS)/tile_inputs.tsv \
	  --top $(ECO1_INPUT_ARRIVALS)/top_endpoints.tsv --tile-sdc $(TILE_SDC) --report $(ECO1_INPUT_ARRIVALS)/report.csv
