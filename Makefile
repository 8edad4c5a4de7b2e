# Szeged-MLSE build

PYTHON ?= python3
SIGNOFF ?= signoff
SIGNOFF_JOBS ?= 4
# Sign-offs in make signoff run side by side, four jobs each
SIGNOFF_RUN_JOBS ?= 4

include tools/tools.mk
include tools/pnr.mk
include tools/top.mk
include tools/sim.mk
include tools/ci.mk
include tools/checks.mk
include tools/eco1.mk
include tools/spares.mk
include views.mk
include eco/eco1.mk
include eco/spares.mk

.PHONY: help cases bench checks ci ci-function-top ci-function-tile ci-layout ci-early-tile ci-early-top
.PHONY: constants constants-check
.PHONY: signoff layout-tile layout-top signoff-tile signoff-top slvt-share views
.PHONY: eco1-slvt-share

help:
	@echo "make cases      regenerate the testbench vectors from the model"
	@echo "make bench      run the testbench at segment lengths 6 and 8"
	@echo "make checks     four-state reset check and the top's constant tile inputs"
	@echo "make constants  regenerate the case analysis of constant tile inputs from the RTL"
	@echo "make ci         what continuous integration runs"
	@echo "make signoff    every level from this checkout to GDS, sign-off and own checks"
	@echo "make views      the hand-off views into build/views after make signoff"
	@echo "make views-check  read the hand-off views back as an integrator would"
	@echo "make input-arrivals  the tile's earliest input changes in the top against its input delays"
	@echo "make tile-hold-breakdown, top-hold-breakdown  hold buffers by repair step and class"
	@echo "make synth-tile, synth-top, synth-counts, tile-place, top-place"
	@echo "make eco1-reset-check, eco1-top-clock, eco1-slvt-share, eco1-scan-sim, eco1-input-arrivals,"
	@echo "     eco1-flat-timing, eco1-views, eco1-views-check  the own checks on functional ECO 1's top"

# Vectors from the reference model
cases:
	$(PYTHON) model/generate_cases.py

# Testbench at both segment lengths
bench:
	$(PYTHON) scripts/run_bench.py --build build/bench

checks: reset-check constants-check

# Case analysis on the tile inputs that the flat RTL holds constant
constants:
	$(PYTHON) scripts/tile_constants.py

constants-check:
	@mkdir -p build/checks
	$(PYTHON) scripts/tile_constants.py --out build/checks/mlse_top_constants.sdc
	@diff -q constraints/mlse_top_constants.sdc build/checks/mlse_top_constants.sdc > /dev/null || \
	  { echo "constants: constraints/mlse_top_constants.sdc differs from the RTL's; run make constants"; exit 1; }
	@echo "constants: constraints/mlse_top_constants.sdc matches the RTL"

# Tile views for the top, merged from the models of every position
# Conditions on tile_pos select each position's own tables. The position
# models have no arcs from tile_pos, which the top ties. Each mode is merged
# on its own, and the view for both modes holds the shift model's extra arcs
# under a condition on scan_en, which func holds low.
TILE_TOP_VIEWS ?= build/mlse_tile/views-top
TILE_CORNERS = ss tt ff

# Write the position models first, eight side by side, then merge them
.PHONY: tile-top-views
tile-top-views: tile-position-views
	$(MAKE) --no-print-directory $(foreach corner,$(TILE_CORNERS),$(foreach mode,func shift,$(TILE_TOP_VIEWS)/mlse_tile_$(corner)_$(mode).lib)) \
	  $(foreach corner,$(TILE_CORNERS),$(TILE_TOP_VIEWS)/mlse_tile_$(corner).lib) \
	  $(TILE_TOP_VIEWS)/mlse_tile.lef $(TILE_TOP_VIEWS)/mlse_tile.gds

$(TILE_TOP_VIEWS)/mlse_tile_%_func.lib: $(foreach position,$(TILE_POSITIONS),$(TILE_POSITION_VIEWS)/mlse_tile_%_$(position).lib) \
  scripts/liberty_merge.py
	@mkdir -p $(@D)
	$(PYTHON) scripts/liberty_merge.py --output $@ $(filter %.lib,$^)

$(TILE_TOP_VIEWS)/mlse_tile_%_shift.lib: $(foreach position,$(TILE_POSITIONS),$(TILE_POSITION_VIEWS)/mlse_tile_%_shift_$(position).lib) \
  scripts/liberty_merge.py
	@mkdir -p $(@D)
	$(PYTHON) scripts/liberty_merge.py --output $@ $(filter %.lib,$^)

$(foreach corner,$(TILE_CORNERS),$(TILE_TOP_VIEWS)/mlse_tile_$(corner).lib): $(TILE_TOP_VIEWS)/mlse_tile_%.lib: \
  $(TILE_TOP_VIEWS)/mlse_tile_%_func.lib $(TILE_TOP_VIEWS)/mlse_tile_%_shift.lib scripts/liberty_modes.py scripts/liberty_merge.py
	$(PYTHON) scripts/liberty_modes.py --func $(word 1,$^) --shift $(word 2,$^) --output $@

$(TILE_TOP_VIEWS)/mlse_tile.%: $(TILE_VIEWS)/mlse_tile.%
	@mkdir -p $(@D)
	cp $< $@

# Function at both levels: sources, testbench and mutants
# The top's mutants take the longest, so it gets more cores than the tile.
ci-function-top:
	$(SIGNOFF) run signoff/mlse_top.toml --only lock,design,bench,coverage,mutants -j 6 --out build/ci/top-function

ci-function-tile:
	$(SIGNOFF) run signoff/mlse_tile.toml --only lock,design,bench,coverage,mutants -j $(SIGNOFF_JOBS) --out build/ci/tile-function

# Tile through placement, with its rules and its proof against the RTL
ci-layout:
	$(MAKE) --no-print-directory synth-tile
	$(MAKE) --no-print-directory tile-place
	$(MAKE) --no-print-directory ci-tile-constraint-names
	$(MAKE) --no-print-directory ci-tile-check-placed
	$(MAKE) --no-print-directory tile-check
	$(MAKE) --no-print-directory ci-tile-netlist
	$(MAKE) --no-print-directory equivalence-tile NETLIST=$(CI_TILE_NETLIST) EQUIVALENCE_SCAN=1
	$(MAKE) --no-print-directory ci-early-tile
	$(MAKE) --no-print-directory synth-top
	$(MAKE) --no-print-directory ci-early-top

# Constraints against the specification's limits, before routing
ci-early-tile:
	$(SIGNOFF) run signoff/mlse_tile.toml --early $(TILE_FLOW)/placed.def -j $(SIGNOFF_JOBS) --out build/ci/tile-early

ci-early-top:
	$(SIGNOFF) run signoff/mlse_top.toml --early build/mlse_top/synth/mlse_top.v -j $(SIGNOFF_JOBS) --out build/ci/top-early

ci:
	$(PYTHON) scripts/ci.py

# Every level to GDS, then sign-off; each top's sign-off starts after its tile's has ended
signoff:
	$(PYTHON) scripts/signoff_all.py

layout-tile:
	$(MAKE) --no-print-directory synth-tile
	$(MAKE) --no-print-directory tile-place
	$(MAKE) --no-print-directory tile-cts
	$(MAKE) --no-print-directory tile-grt
	$(MAKE) --no-print-directory tile-route
	$(MAKE) --no-print-directory tile-finish
	$(MAKE) --no-print-directory tile-views
	$(MAKE) --no-print-directory tile-position-views
	$(MAKE) --no-print-directory tile-top-views

layout-top:
	$(MAKE) --no-print-directory synth-top
	$(MAKE) --no-print-directory top-place
	$(MAKE) --no-print-directory top-cts
	$(MAKE) --no-print-directory top-grt
	$(MAKE) --no-print-directory top-route
	$(MAKE) --no-print-directory top-finish

# SIGNOFF_ARGS=--record renews runs/signoff.csv from a whole run
SIGNOFF_ARGS ?=

signoff-tile:
	$(SIGNOFF) run signoff/mlse_tile.toml -j $(SIGNOFF_RUN_JOBS) $(SIGNOFF_ARGS)

signoff-top:
	$(SIGNOFF) run signoff/mlse_top.toml -j $(SIGNOFF_RUN_JOBS) $(SIGNOFF_ARGS)

# The clock and test pins of each top at the middle of the north edge
.PHONY: top-check eco1-top-check spares-top-check top-check-fault
top-check:
	$(PYTHON) scripts/check_floorplan.py --level top --def build/mlse_top/flow/final.def

eco1-top-check:
	$(PYTHON) scripts/check_floorplan.py --level top --def build/mlse_top_eco1/flow/final.def

spares-top-check:
	$(PYTHON) scripts/check_floorplan.py --level top --def $(SPARE_TOP_DEF)

# The same check must fail on a copy of the top with scan_in[0] above tile 0,
# where release 1.4 placed it
TOP_CHECK_FAULT = build/checks/top-check-fault
top-check-fault:
	@mkdir -p $(TOP_CHECK_FAULT)
	$(PYTHON) tests/cases/floorplan/moved_pin.py --def build/mlse_top/flow/final.def --pin 'scan_in[0]' --x 9.228 \
	  --out $(TOP_CHECK_FAULT)/moved.def
	@if $(PYTHON) scripts/check_floorplan.py --level top --def $(TOP_CHECK_FAULT)/moved.def > $(TOP_CHECK_FAULT)/moved.log 2>&1; then \
	  echo "top-check-fault: FAIL, the top's pin check passed a copy with scan_in[0] above tile 0"; exit 1; fi
	@grep -q '^FAIL  clock and test pins at the middle' $(TOP_CHECK_FAULT)/moved.log || \
	  { echo "top-check-fault: FAIL, the copy failed for another reason:"; grep '^FAIL' $(TOP_CHECK_FAULT)/moved.log; exit 1; }
	@echo "top-check-fault: $$(grep -m1 '^FAIL' $(TOP_CHECK_FAULT)/moved.log)"

slvt-share:
	$(PYTHON) scripts/slvt_share.py

# The same with functional ECO 1's routed top in place of the frozen one
ECO1_TOP_DEF ?= build/mlse_top_eco1/flow/final.def
eco1-slvt-share:
	$(PYTHON) scripts/slvt_share.py --def tile=build/mlse_tile/flow/final.def --def top=$(ECO1_TOP_DEF)

# Hand-off views from the signed-off layouts, and the check that reads them back
views: handoff-views
