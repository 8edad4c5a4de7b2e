# Tile place and route

PNR_PROJECT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)
FLOW_HOME ?= /opt/orfs/flow
PNR_EXE ?= /usr/local/bin/laypnr
PNR_THREADS ?= 8

TILE_CONFIG := $(PNR_PROJECT)/flow/mlse_tile/config.mk
TILE_BUILD := $(PNR_PROJECT)/build/mlse_tile
TILE_FLOW := $(TILE_BUILD)/flow
TILE_RESULTS := $(TILE_FLOW)/results/asap7/mlse_tile/base
TILE_REPORTS := $(TILE_FLOW)/reports/asap7/mlse_tile/base
TILE_NETLIST := $(TILE_BUILD)/synth/mlse_tile.v
TILE_SDC := $(PNR_PROJECT)/constraints/mlse_tile.sdc
TILE_VIEWS := $(TILE_BUILD)/views

# Clock tree options of the router
# Its tree builder spends skew on data paths unless bounded; 60 ps leaves 20
# of the 80 ps target for routing.
TILE_CTS_ARGS = -sink_clustering_enable -repair_clock_nets -max_skew 60

# Stock flow on the router's executable, at a fixed thread count
# Repair goes on past the worst path and closes the paths within reach.
TILE_CLOSE_REACHABLE ?= 1
TILE_ORFS = PNR_CLOSE_REACHABLE=$(TILE_CLOSE_REACHABLE) $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
  DESIGN_CONFIG=$(TILE_CONFIG) \
  WORK_HOME=$(TILE_FLOW) \
  OPENROAD_EXE=$(PNR_EXE) \
  NUM_CORES=$(PNR_THREADS) \
  SKIP_REPORT_METRICS=1 \
  CTS_ARGS="$(TILE_CTS_ARGS)" \
  POST_DETAIL_ROUTE_TCL=$(PNR_PROJECT)/tools/tile_route.tcl

# One session of the router on a script of the flow
TILE_SESSION = $(PNR_EXE) -threads $(PNR_THREADS) -no_splash -exit

.PHONY: tile-place tile-cts tile-grt tile-route tile-finish tile-timing tile-clock tile-views tile-position-views tile-check

# Netlist and constraints, handed to the flow as its synthesis results
$(TILE_RESULTS)/1_2_yosys.v: $(TILE_NETLIST) $(TILE_SDC)
	mkdir -p $(TILE_RESULTS)
	cp $(TILE_NETLIST) $(TILE_RESULTS)/1_2_yosys.v
	cp $(TILE_SDC) $(TILE_RESULTS)/1_2_yosys.sdc

# Floorplan, scan swap, pins, global placement, stitch, repair and detailed placement
tile-place: $(TILE_RESULTS)/1_2_yosys.v
	$(TILE_ORFS) do-1_synth do-floorplan do-place
	STAGE_DB=$(TILE_RESULTS)/3_place.odb STAGE_DEF=$(TILE_FLOW)/placed.def \
	  $(TILE_SESSION) $(PNR_PROJECT)/flow/common/write_def.tcl

# Clock tree and global route from the placed tile
tile-cts:
	$(TILE_ORFS) do-cts

tile-grt:
	$(TILE_ORFS) do-grt

# Detailed route from the global route, and a DEF of the routed tile
tile-route:
	$(TILE_ORFS) do-5_2_route do-5_3_fillcell do-5_route do-5_route.sdc
	STAGE_DB=$(TILE_RESULTS)/5_route.odb STAGE_DEF=$(TILE_FLOW)/routed.def \
	  $(TILE_SESSION) $(PNR_PROJECT)/flow/common/write_def.tcl

# Final report, GDS merge, and the file names that the sign-off reads
tile-finish:
	$(TILE_ORFS) do-finish do-gds
	cp $(TILE_RESULTS)/6_final.def $(TILE_FLOW)/final.def
	cp $(TILE_RESULTS)/6_final.gds $(TILE_FLOW)/final.gds

# Timing of a stage in both modes at one corner
TILE_STAGE ?= 3_place
TILE_CORNER ?= ss
tile-timing:
	mkdir -p $(TILE_REPORTS)
	for mode in func shift; do \
	  TILE_DB=$(TILE_RESULTS)/$(TILE_STAGE).odb TILE_MODE=$$mode TILE_CORNER=$(TILE_CORNER) TILE_SDC=$(TILE_SDC) \
	  TILE_REPORT=$(TILE_REPORTS)/timing_$(TILE_STAGE)_$${mode}_$(TILE_CORNER).rpt \
	  $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile DESIGN_CONFIG=$(TILE_CONFIG) WORK_HOME=$(TILE_FLOW) \
	    OPENROAD_EXE=$(PNR_EXE) NUM_CORES=$(PNR_THREADS) \
	    run RUN_SCRIPT=$(PNR_PROJECT)/flow/mlse_tile/report_timing.tcl \
	    RUN_LOG_NAME_STEM=timing_$(TILE_STAGE)_$${mode}_$(TILE_CORNER) || exit 1; \
	done

# Clock insertion and skew of a routed stage, one session a corner
TILE_CLOCK_STAGE ?= 6_final
# The specification states its clock targets at the slow corner; the faster
# corners are reported with the same script by setting this list.
TILE_CLOCK_CORNERS ?= ss tt ff
tile-clock:
	mkdir -p $(TILE_REPORTS)
	for corner in $(TILE_CLOCK_CORNERS); do \
	  CLOCK_DB=$(TILE_RESULTS)/$(TILE_CLOCK_STAGE).odb CLOCK_SDC=$(TILE_SDC) CLOCK_CORNERS=$$corner \
	  CLOCK_REPORT=$(TILE_REPORTS)/clock_$(TILE_CLOCK_STAGE)_$$corner.rpt CLOCK_BRANCHES=1 \
	    $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile DESIGN_CONFIG=$(TILE_CONFIG) WORK_HOME=$(TILE_FLOW) \
	      OPENROAD_EXE=$(PNR_EXE) NUM_CORES=$(PNR_THREADS) \
	      run RUN_SCRIPT=$(PNR_PROJECT)/scripts/clock_report.tcl RUN_LOG_NAME_STEM=clock_$(TILE_CLOCK_STAGE)_$$corner || exit 1; \
	done

# Abstract and timing views, one corner a session
TILE_VIEW_STAGE ?= 6_final
tile-views:
	mkdir -p $(TILE_VIEWS) $(TILE_REPORTS)
	for corner in ss tt ff; do \
	  TILE_DB=$(TILE_RESULTS)/$(TILE_VIEW_STAGE).odb TILE_CORNER=$$corner \
	  TILE_SDC=$(TILE_SDC) TILE_VIEWS=$(TILE_VIEWS) \
	  $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile DESIGN_CONFIG=$(TILE_CONFIG) WORK_HOME=$(TILE_FLOW) \
	    OPENROAD_EXE=$(PNR_EXE) NUM_CORES=$(PNR_THREADS) \
	    run RUN_SCRIPT=$(PNR_PROJECT)/flow/mlse_tile/write_views.tcl RUN_LOG_NAME_STEM=views_$$corner || exit 1; \
	done
	cp $(TILE_RESULTS)/6_final.gds $(TILE_VIEWS)/mlse_tile.gds

# Timing views with the position code tied, for each position at each corner in both modes
# A view's name is mlse_tile_CORNER_POSITION.lib in func and mlse_tile_CORNER_shift_POSITION.lib in shift.
# Each session is one corner on one thread, and eight run side by side.
TILE_POSITION_VIEWS := $(TILE_BUILD)/views-position
TILE_POSITIONS := 0 1 2 3 4 5 6 7 8 9 10 11 12 13 14 15
TILE_POSITION_JOBS ?= 8
TILE_LOGS := $(TILE_FLOW)/logs/asap7/mlse_tile/base
TILE_POSITION_LIBS := $(foreach corner,ss tt ff,$(foreach mode,_ _shift_,$(foreach position,$(TILE_POSITIONS),$(TILE_POSITION_VIEWS)/mlse_tile_$(corner)$(mode)$(position).lib)))

tile-position-views:
	$(MAKE) --no-print-directory -C $(PNR_PROJECT) -j $(TILE_POSITION_JOBS) PNR_THREADS=1 $(TILE_POSITION_LIBS)

TILE_CONSTANTS := $(PNR_PROJECT)/constraints/mlse_top_constants.sdc

TILE_VIEW_SCRIPTS := $(PNR_PROJECT)/flow/mlse_tile/write_views.tcl $(PNR_PROJECT)/flow/mlse_tile/model_arcs.tcl $(PNR_PROJECT)/scripts/model_arcs.py

$(TILE_POSITION_VIEWS)/mlse_tile_%.lib: $(TILE_RESULTS)/$(TILE_VIEW_STAGE).odb $(TILE_SDC) $(TILE_VIEW_SCRIPTS) $(TILE_CONSTANTS)
	@mkdir -p $(@D) $(TILE_REPORTS)
	@echo "Position view $*: started"
	@TILE_DB=$(TILE_RESULTS)/$(TILE_VIEW_STAGE).odb TILE_CORNER=$(word 1,$(subst _, ,$*)) TILE_POSITION=$(lastword $(subst _, ,$*)) \
	  TILE_MODE=$(if $(word 3,$(subst _, ,$*)),$(word 2,$(subst _, ,$*)),func) \
	  TILE_SDC=$(TILE_SDC) TILE_VIEWS=$(@D) TILE_CONSTANTS=$(TILE_CONSTANTS) \
	  $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile DESIGN_CONFIG=$(TILE_CONFIG) WORK_HOME=$(TILE_FLOW) \
	    OPENROAD_EXE=$(PNR_EXE) NUM_CORES=$(PNR_THREADS) \
	    run RUN_SCRIPT=$(PNR_PROJECT)/flow/mlse_tile/write_views.tcl RUN_LOG_NAME_STEM=views_$* > /dev/null \
	  || { rm -f $@; tail -n 20 $(TILE_LOGS)/views_$*.log; echo "Position view $*: FAILED, log $(TILE_LOGS)/views_$*.log"; exit 1; }
	@test -s $@ || { echo "Position view $*: FAILED, no $@"; exit 1; }
	@grep -h "^model_arcs: " $(TILE_LOGS)/views_$*.log || { echo "Position view $*: FAILED, no check arcs raised in $(TILE_LOGS)/views_$*.log"; exit 1; }
	@echo "Position view $*: wrote $@"

# Floorplan and scan rules on the placed tile, and again on the routed one,
# whose chains are stitched again along the clock tree
.PHONY: tile-check-routed
tile-check:
	python3 $(PNR_PROJECT)/scripts/check_floorplan.py \
	  --def $(TILE_FLOW)/placed.def --config $(TILE_CONFIG) --netlist $(TILE_RESULTS)/1_2_yosys.v

tile-check-routed:
	python3 $(PNR_PROJECT)/scripts/check_floorplan.py \
	  --def $(TILE_FLOW)/final.def --config $(TILE_CONFIG) --netlist $(TILE_RESULTS)/1_2_yosys.v

# Hold buffers of the routed tile by repair step and class of path
# The names after each step tell which repair put a buffer in; the earliest
# path through each buffer at TT gives its class and the delay it adds, and
# the sign-off's power table of the same layout gives what it draws.
TILE_HOLD := $(TILE_BUILD)/hold
TILE_HOLD_STAGES := 4_cts 5_1_grt 6_final
TILE_HOLD_POWER ?= $(PNR_PROJECT)/build/signoff/mlse_tile/power/instances.tsv
TILE_HOLD_TABLE ?= $(TILE_HOLD)/hold_buffers.rst
TILE_HOLD_LABEL ?=
.PHONY: tile-hold-breakdown
tile-hold-breakdown:
	mkdir -p $(TILE_HOLD)
	for stage in $(TILE_HOLD_STAGES); do \
	  HOLD_DB=$(TILE_RESULTS)/$$stage.odb HOLD_NAMES_ONLY=1 HOLD_OUTPUT=$(TILE_HOLD)/names_$$stage.txt \
	    $(TILE_SESSION) $(PNR_PROJECT)/scripts/hold_buffers.tcl || exit 1; \
	done
	for mode in func shift; do \
	  HOLD_DB=$(TILE_RESULTS)/6_final.odb HOLD_MODE=$$mode HOLD_CORNER=tt HOLD_SDC=$(TILE_SDC) \
	  HOLD_SPEF=$(TILE_RESULTS)/6_final.spef HOLD_OUTPUT=$(TILE_HOLD)/paths_$$mode.tsv \
	  $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile DESIGN_CONFIG=$(TILE_CONFIG) WORK_HOME=$(TILE_FLOW) \
	    OPENROAD_EXE=$(PNR_EXE) NUM_CORES=$(PNR_THREADS) \
	    run RUN_SCRIPT=$(PNR_PROJECT)/scripts/hold_buffers.tcl RUN_LOG_NAME_STEM=hold_buffers_$$mode || exit 1; \
	done
	python3 $(PNR_PROJECT)/scripts/hold_breakdown.py --level tile --label "$(TILE_HOLD_LABEL)" \
	  --paths $(TILE_HOLD)/paths_func.tsv --paths-shift $(TILE_HOLD)/paths_shift.tsv \
	  --stage tree=$(TILE_HOLD)/names_4_cts.txt --stage global_route=$(TILE_HOLD)/names_5_1_grt.txt \
	  --stage routed=$(TILE_HOLD)/names_6_final.txt \
	  --power $(TILE_HOLD_POWER) --csv $(TILE_HOLD)/hold_buffers.csv --table $(TILE_HOLD_TABLE)
