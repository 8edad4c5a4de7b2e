# Top place and route on the router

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

# Settings of the router's own, read with the wire values in every stage, and
# its repair of the routed top
TOP_PNR_HOOKS = LAYER_PARASITICS_FILE=$(TOP_PROJECT)/tools/top_opt.tcl \
  POST_DETAIL_ROUTE_TCL=$(TOP_PROJECT)/tools/top_route.tcl

# Clock tree options of the router
# Its own choice of cells took the slower RVT buffers and reached the flops at
# 500 ps; with the LVT list the top's tree comes to about 350 ps, and less
# insertion means less derate on the port paths. Unbounded, one leaf net ran
# 185 um from the channel to gates in both bands and routed 60 ps late, so no
# tree wire may run over 80 um.
TOP_CTS_BUFFERS = BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L BUFx16f_ASAP7_75t_L BUFx24_ASAP7_75t_L
TOP_CTS_ARGS = -sink_clustering_enable -repair_clock_nets -max_skew 50 -buf_list {$(TOP_CTS_BUFFERS)} \
  -root_buf BUFx24_ASAP7_75t_L -sink_clustering_max_diameter 60 -distance_between_buffers 80

# Stock flow on the router's executable, at a fixed thread count
TOP_ORFS = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
  DESIGN_CONFIG=$(TOP_CONFIG) \
  WORK_HOME=$(TOP_WORK) \
  OPENROAD_EXE=$(PNR_EXE) \
  NUM_CORES=$(PNR_THREADS) \
  SYNTH_NETLIST_FILES=$(abspath $(TOP_NETLIST)) \
  SDC_FILE=$(abspath $(TOP_SDC)) \
  TOP_TILE_VIEWS=$(abspath $(TOP_TILE_VIEWS)) \
  SKIP_REPORT_METRICS=1 \
  CTS_ARGS="$(TOP_CTS_ARGS)" \
  $(TOP_PNR_HOOKS)

# One session of the router on a script of the flow
TOP_SESSION = $(PNR_EXE) -threads $(PNR_THREADS) -no_splash -exit

.PHONY: top-place top-cts top-grt top-route top-finish top-timing top-clock top-clean

# Floorplan, tiles, pins, grid, global placement, repair and detailed placement
# The netlist comes from synthesis, handed to the flow as its synthesis results.
top-place:
	mkdir -p $(TOP_RESULTS)
	cp $(TOP_NETLIST) $(TOP_RESULTS)/1_2_yosys.v
	cp $(TOP_SDC) $(TOP_RESULTS)/1_2_yosys.sdc
	cp $(dir $(TOP_SDC))mlse_top_constants.sdc $(TOP_RESULTS)/
	$(TOP_ORFS) do-1_synth do-floorplan do-place
	$(TOP_ORFS) 2_floorplan.odb.def 3_place.odb.def
	cp $(TOP_RESULTS)/2_floorplan.odb.def $(TOP_WORK)/floorplan.def
	cp $(TOP_RESULTS)/3_place.odb.def $(TOP_WORK)/placed.def

# Clock tree and global route from the placed top
top-cts:
	$(TOP_ORFS) do-cts

top-grt:
	$(TOP_ORFS) do-grt

# Detailed route and fill from the global route, and a DEF of the routed top
top-route:
	$(TOP_ORFS) do-5_2_route do-5_3_fillcell do-5_route do-5_route.sdc
	STAGE_DB=$(TOP_RESULTS)/5_route.odb STAGE_DEF=$(TOP_WORK)/routed.def \
	  $(TOP_SESSION) $(TOP_PROJECT)/flow/common/write_def.tcl

# Final report, GDS merged with the tile's, and the file names that the sign-off reads
top-finish:
	$(TOP_ORFS) do-finish do-gds
	cp $(TOP_RESULTS)/6_final.def $(TOP_WORK)/final.def
	cp $(TOP_RESULTS)/6_final.gds $(TOP_WORK)/final.gds

# Timing of a stage in both modes at one corner, on the tile's model of it
TOP_STAGE ?= 3_place
TOP_CORNER ?= ss
top-timing:
	mkdir -p $(TOP_REPORTS)
	for mode in func shift; do \
	  TOP_DB=$(TOP_RESULTS)/$(TOP_STAGE).odb TOP_MODE=$$mode TOP_CORNER=$(TOP_CORNER) TOP_SDC=$(abspath $(TOP_SDC)) \
	  TOP_REPORT=$(TOP_REPORTS)/timing_$(TOP_STAGE)_$${mode}_$(TOP_CORNER).rpt \
	  $(TOP_ORFS) run RUN_SCRIPT=$(TOP_PROJECT)/flow/mlse_top/report_timing.tcl \
	    RUN_LOG_NAME_STEM=timing_$(TOP_STAGE)_$${mode}_$(TOP_CORNER) || exit 1; \
	done

# Clock insertion and skew to every flop of a routed stage, the tiles' registers included
TOP_CLOCK_STAGE ?= 6_final
TOP_CLOCK_CORNERS ?= ss tt ff
top-clock:
	mkdir -p $(TOP_REPORTS)
	for corner in $(TOP_CLOCK_CORNERS); do \
	  CLOCK_DB=$(TOP_RESULTS)/$(TOP_CLOCK_STAGE).odb CLOCK_SDC=$(abspath $(TOP_SDC)) CLOCK_CORNERS=$$corner \
	  CLOCK_REPORT=$(TOP_REPORTS)/clock_$(TOP_CLOCK_STAGE)_$$corner.rpt \
	    $(TOP_ORFS) run RUN_SCRIPT=$(TOP_PROJECT)/scripts/top_clock_report.tcl RUN_LOG_NAME_STEM=clock_$(TOP_CLOCK_STAGE)_$$corner || exit 1; \
	done

# The same on the routed top of functional ECO 1, in its own flow folder
# Its new flops must all be among the flops timed.
TOP_ECO1_WORK = $(TOP_PROJECT)/build/mlse_top_eco1/flow
TOP_ECO1_NEW_FLOPS = gray_stage* u_config.map_gray*
.PHONY: eco1-top-clock
eco1-top-clock: TOP_WORK = $(TOP_ECO1_WORK)
eco1-top-clock: TOP_NETLIST = $(TOP_PROJECT)/build/mlse_top_eco1/synth/mlse_top.v
eco1-top-clock:
	@test -s $(TOP_RESULTS)/$(TOP_CLOCK_STAGE).odb || { echo "TOP CLOCK: FAIL, no layout $(TOP_RESULTS)/$(TOP_CLOCK_STAGE).odb"; exit 1; }
	mkdir -p $(TOP_REPORTS)
	for corner in $(TOP_CLOCK_CORNERS); do \
	  CLOCK_DB=$(TOP_RESULTS)/$(TOP_CLOCK_STAGE).odb CLOCK_SDC=$(abspath $(TOP_SDC)) CLOCK_CORNERS=$$corner \
	  CLOCK_REQUIRED_FLOPS="$(TOP_ECO1_NEW_FLOPS)" CLOCK_REPORT=$(TOP_REPORTS)/clock_$(TOP_CLOCK_STAGE)_$$corner.rpt \
	    $(TOP_ORFS) run RUN_SCRIPT=$(TOP_PROJECT)/scripts/top_clock_report.tcl RUN_LOG_NAME_STEM=clock_$(TOP_CLOCK_STAGE)_$$corner || exit 1; \
	done

top-clean:
	rm -rf $(TOP_WORK)

# Hold buffers of the routed top by repair step and class of path
# As for the tile; the tiles count through their models at TT, and the step
# after routing is the repair on extracted wires.
TOP_HOLD := $(TOP_PROJECT)/build/mlse_top/hold
TOP_HOLD_STAGES := 4_cts 5_1_grt 6_final
TOP_HOLD_POWER ?= $(TOP_PROJECT)/build/signoff/mlse_top/power/instances.tsv
TOP_HOLD_TABLE ?= $(TOP_HOLD)/hold_buffers.rst
TOP_HOLD_LABEL ?=
.PHONY: top-hold-breakdown
top-hold-breakdown:
	mkdir -p $(TOP_HOLD)
	for stage in $(TOP_HOLD_STAGES); do \
	  HOLD_DB=$(TOP_RESULTS)/$$stage.odb HOLD_NAMES_ONLY=1 HOLD_OUTPUT=$(TOP_HOLD)/names_$$stage.txt \
	    $(TOP_SESSION) $(TOP_PROJECT)/scripts/hold_buffers.tcl || exit 1; \
	done
	for mode in func shift; do \
	  HOLD_DB=$(TOP_RESULTS)/6_final.odb HOLD_MODE=$$mode HOLD_CORNER=tt HOLD_SDC=$(abspath $(TOP_SDC)) \
	  HOLD_EXTRA_LIBS=$(abspath $(TOP_TILE_VIEWS))/mlse_tile_tt.lib \
	  HOLD_SPEF=$(TOP_RESULTS)/6_final.spef HOLD_OUTPUT=$(TOP_HOLD)/paths_$$mode.tsv \
	  $(TOP_ORFS) run RUN_SCRIPT=$(TOP_PROJECT)/scripts/hold_buffers.tcl RUN_LOG_NAME_STEM=hold_buffers_$$mode || exit 1; \
	done
	python3 $(TOP_PROJECT)/scripts/hold_breakdown.py --level top --label "$(TOP_HOLD_LABEL)" \
	  --paths $(TOP_HOLD)/paths_func.tsv --paths-shift $(TOP_HOLD)/paths_shift.tsv \
	  --stage tree=$(TOP_HOLD)/names_4_cts.txt --stage global_route=$(TOP_HOLD)/names_5_1_grt.txt \
	  --stage routed=$(TOP_HOLD)/names_6_final.txt \
	  --power $(TOP_HOLD_POWER) --csv $(TOP_HOLD)/hold_buffers.csv --table $(TOP_HOLD_TABLE)

include $(TOP_PROJECT)/flow/mlse_top/picture.mk
