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
