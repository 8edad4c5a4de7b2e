# Spare cells on the routed tile and top, on the router

SPARES_PROJECT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)
SPARES_ROUNDS ?= 6
SPARE_SCRIPTS = $(SPARES_PROJECT)/flow/spares
KIT_CELL_LEFS = $(foreach vt,L R SL,$(FLOW_HOME)/platforms/asap7/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef)

SPARE_TILE_WORK = $(SPARES_PROJECT)/build/mlse_tile_spares/flow
SPARE_TILE_RESULTS = $(SPARE_TILE_WORK)/results/asap7/mlse_tile/base
SPARE_TOP_WORK = $(SPARES_PROJECT)/build/mlse_top_spares/flow
SPARE_TOP_RESULTS = $(SPARE_TOP_WORK)/results/asap7/mlse_top/base
SPARE_TILE_TOP_VIEWS = $(SPARES_PROJECT)/build/mlse_tile_spares/views-top

# One level's spare stage
# Placement and the tie route go round until the router leaves no violation:
# each round keeps the spares off the places where the last one left any.
# $(1) tile or top, $(2) the level's flow on the spare folder, $(3) start
# database, $(4) spare folder, $(5) results folder, $(6) extra LEFs
define spare_stage
	rm -rf $(4)/spares && mkdir -p $(4)/spares $(5)
	SPARE_START_DB=$(3) SPARE_OUT_DEF=$(4)/spares/unfilled.def \
	  $(2) run RUN_SCRIPT=$(SPARE_SCRIPTS)/unfill.tcl RUN_LOG_NAME_STEM=5_4_spare_unfill > /dev/null
	for round in $$(seq $(SPARES_ROUNDS)); do \
	  echo "spares: round $$round"; \
	  $(PYTHON) $(SPARES_PROJECT)/scripts/place_spares.py --level $(1) --def $(4)/spares/unfilled.def \
	    $(addprefix --lef ,$(KIT_CELL_LEFS) $(6)) --avoid $(4)/spares/avoid.tsv --out $(4)/spares/placement.tsv \
	    > $(4)/spares/placement.log || { tail -n 3 $(4)/spares/placement.log; exit 1; }; \
	  tail -n 1 $(4)/spares/placement.log; \
	  SPARE_START_DB=$(3) SPARE_TABLE=$(4)/spares/placement.tsv SPARE_OUT_DEF=$(4)/spares/tied.def \
	  SPARE_OUT_DB=$(4)/spares/tied.odb \
	    $(2) run RUN_SCRIPT=$(SPARE_SCRIPTS)/insert.tcl RUN_LOG_NAME_STEM=5_5_spare_insert > /dev/null || exit 1; \
	  SPARE_IN_DEF=$(4)/spares/tied.def SPARE_DRC_REPORT=$(4)/spares/tie_route_drc.rpt \
	  SPARE_OUT_DEF=$(4)/spares/tie_route.def \
	    $(2) run RUN_SCRIPT=$(SPARE_SCRIPTS)/route_ties.tcl RUN_LOG_NAME_STEM=5_6_spare_tie_route > /dev/null || exit 1; \
	  if $(PYTHON) $(SPARES_PROJECT)/scripts/spare_avoid.py --drc $(4)/spares/tie_route_drc.rpt \
	    --avoid $(4)/spares/avoid.tsv; then clean=1; break; fi; \
	done; \
	test "$$clean" = 1 || { echo "spares: FAIL, violations left after $(SPARES_ROUNDS) rounds"; exit 1; }
	$(PYTHON) $(SPARES_PROJECT)/scripts/splice_ties.py --layout $(4)/spares/tied.def \
	  --routed $(4)/spares/tie_route.def --out $(4)/spares/spliced.def
	SPARE_IN_DEF=$(4)/spares/spliced.def SPARE_OUT_DB=$(5)/5_route.odb \
	  $(2) run RUN_SCRIPT=$(SPARE_SCRIPTS)/finish.tcl RUN_LOG_NAME_STEM=5_7_spare_finish > /dev/null
	grep -E '^spares:|ERROR' $(4)/logs/asap7/*/base/5_*_spare_*.log
endef

.PHONY: spares-tile spares-top layout-tile-spares layout-top-spares

# Spares on release 1.2's routed tile, then its final report and GDS
spares-tile:
	$(call spare_stage,tile,$(TILE_ORFS) WORK_HOME=$(SPARE_TILE_WORK),$(TILE_RESULTS)/6_final.odb,$(SPARE_TILE_WORK),$(SPARE_TILE_RESULTS),)
	cp $(TILE_RESULTS)/5_route.sdc $(SPARE_TILE_RESULTS)/5_route.sdc
	$(TILE_ORFS) WORK_HOME=$(SPARE_TILE_WORK) do-finish do-gds
	cp $(SPARE_TILE_RESULTS)/6_final.def $(SPARE_TILE_WORK)/final.def
	cp $(SPARE_TILE_RESULTS)/6_final.gds $(SPARE_TILE_WORK)/final.gds

# The spare tile's views, as the tile's are written
SPARE_TILE_SETTINGS = TILE_BUILD=$(SPARES_PROJECT)/build/mlse_tile_spares TILE_TOP_VIEWS=$(SPARE_TILE_TOP_VIEWS)
.PHONY: spares-tile-views
spares-tile-views:
	$(MAKE) --no-print-directory $(SPARE_TILE_SETTINGS) tile-views
	$(MAKE) --no-print-directory $(SPARE_TILE_SETTINGS) tile-position-views
	$(MAKE) --no-print-directory -j 3 $(SPARE_TILE_SETTINGS) tile-top-views

# Spares on functional ECO 1's routed top, laid out with the spare tile's views
SPARE_TOP_TILE_VIEWS ?= $(SPARE_TILE_TOP_VIEWS)
spares-top: TOP_WORK = $(SPARE_TOP_WORK)
spares-top: TOP_NETLIST = $(ECO1_NETLIST)
spares-top: TOP_TILE_VIEWS = $(SPARE_TOP_TILE_VIEWS)
spares-top:
	$(call spare_stage,top,$(TOP_ORFS),$(ECO1_RESULTS)/6_final.odb,$(SPARE_TOP_WORK),$(SPARE_TOP_RESULTS),$(SPARE_TOP_TILE_VIEWS)/mlse_tile.lef)
	cp $(ECO1_RESULTS)/5_route.sdc $(SPARE_TOP_RESULTS)/5_route.sdc
	$(TOP_ORFS) do-finish do-gds
	cp $(SPARE_TOP_RESULTS)/6_final.def $(SPARE_TOP_WORK)/final.def
	cp $(SPARE_TOP_RESULTS)/6_final.gds $(SPARE_TOP_WORK)/final.gds

# Own checks of the spare levels that run the router
SPARE_TILE_BUILD = $(SPARES_PROJECT)/build/mlse_tile_spares
SPARE_TOP_CHECKS = $(SPARES_PROJECT)/build/mlse_top_spares/checks
.PHONY: spares-tile-clock spares-top-clock spares-scan-sim-tile spares-scan-sim-top spares-input-arrivals spares-flat-timing

# Clock insertion and skew, as for the tile and ECO 1's top
spares-tile-clock:
	$(MAKE) --no-print-directory TILE_BUILD=$(SPARE_TILE_BUILD) tile-clock

spares-top-clock:
	$(MAKE) --no-print-directory TOP_WORK=$(SPARE_TOP_WORK) TOP_NETLIST=$(ECO1_NETLIST) \
	  TOP_TILE_VIEWS=$(SPARE_TILE_TOP_VIEWS) TOP_ECO1_WORK=$(SPARE_TOP_WORK) eco1-top-clock

# Scan shift through every chain
spares-scan-sim-tile:
	PNR_EXE=$(PNR_EXE) $(PYTHON) $(SPARES_PROJECT)/scripts/scan_shift_sim.py --level tile --threads $(PNR_THREADS) \
	  --db $(SPARE_TILE_RESULTS)/6_final.odb --build $(SPARE_TILE_BUILD)/checks/scan_tile

spares-scan-sim-top:
	PNR_EXE=$(PNR_EXE) $(PYTHON) $(SPARES_PROJECT)/scripts/scan_shift_sim.py --level top --threads $(PNR_THREADS) \
	  --db $(SPARE_TOP_RESULTS)/6_final.odb --tile-db $(SPARE_TILE_RESULTS)/6_final.odb --build $(SPARE_TOP_CHECKS)/scan_top

# Earliest changes at the spare tile's inputs in the spare top, as for ECO 1's top
spares-input-arrivals:
	$(MAKE) --no-print-directory TILE_BUILD=$(SPARE_TILE_BUILD) TOP_TILE_VIEWS=$(SPARE_TILE_TOP_VIEWS) \
	  ECO1_CHECKS=$(SPARE_TOP_CHECKS) ECO1_CHECK_WORK=$(SPARE_TOP_WORK) \
	  ECO1_CHECK_DB=$(SPARE_TOP_RESULTS)/6_final.odb ECO1_CHECK_SPEF=$(SPARE_TOP_RESULTS)/6_final.spef eco1-input-arrivals

# Spare tile models against flat timing of the spare top
spares-flat-timing:
	mkdir -p $(SPARE_TOP_CHECKS)/flat_timing
	PNR_EXE=$(PNR_EXE) $(PYTHON) $(SPARES_PROJECT)/scripts/flat_timing.py --threads $(PNR_THREADS) \
	  --top-db $(SPARE_TOP_RESULTS)/6_final.odb --tile-db $(SPARE_TILE_RESULTS)/6_final.odb \
	  --config $(SPARES_PROJECT)/signoff/mlse_top_spares.toml --build $(SPARE_TOP_CHECKS)/flat_timing \
	  > $(SPARE_TOP_CHECKS)/flat_timing/report.txt 2>&1 || { cat $(SPARE_TOP_CHECKS)/flat_timing/report.txt; exit 1; }
	cat $(SPARE_TOP_CHECKS)/flat_timing/report.txt
