# Functional ECO 1 on the routed top, on the router

ECO1_PROJECT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)
ECO1_WORK ?= $(ECO1_PROJECT)/build/mlse_top_eco1/flow
ECO1_RESULTS = $(ECO1_WORK)/results/asap7/mlse_top/base
ECO1_LOGS = $(ECO1_WORK)/logs/asap7/mlse_top/base
ECO1_NETLIST = $(ECO1_PROJECT)/build/mlse_top_eco1/synth/mlse_top.v
ECO1_START = $(TOP_RESULTS)/6_final.odb

# The top's flow settings, on the ECO's own folder
ECO1_ORFS = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
  DESIGN_CONFIG=$(TOP_CONFIG) \
  WORK_HOME=$(ECO1_WORK) \
  OPENROAD_EXE=$(PNR_EXE) \
  NUM_CORES=$(PNR_THREADS) \
  SYNTH_NETLIST_FILES=$(ECO1_NETLIST) \
  SDC_FILE=$(abspath $(TOP_SDC)) \
  TOP_TILE_VIEWS=$(abspath $(TOP_TILE_VIEWS)) \
  SKIP_REPORT_METRICS=1 \
  $(TOP_PNR_HOOKS)

ECO1_LIBERTY = $(foreach group,SIMPLE INVBUF AO OA SEQ,$(wildcard $(FLOW_HOME)/platforms/asap7/lib/NLDM/asap7sc7p5t_$(group)_LVT_SS_nldm_2*.lib*))

.PHONY: eco1-cones eco1-insert eco1-repair eco1-finish layout-top-eco1

# Registers that the patched RTL changes, and their fan-in cones
eco1-cones: $(ECO1_NETLIST)
	mkdir -p $(ECO1_WORK)
	$(PYTHON) $(ECO1_PROJECT)/scripts/eco_cones.py --frozen $(TOP_NETLIST) --patched $(ECO1_NETLIST) \
	  --liberty $(ECO1_LIBERTY) $(abspath $(TOP_TILE_VIEWS))/mlse_tile_ss_func.lib --block mlse_tile \
	  --out $(ECO1_WORK)/cones.tsv | tee $(ECO1_WORK)/cones.log | grep -v "register "

# Cones into the routed top: placed, clocked, stitched and routed
eco1-insert:
	mkdir -p $(ECO1_RESULTS)
	cp $(TOP_RESULTS)/6_final.sdc $(ECO1_RESULTS)/eco.sdc
	ECO_START_DB=$(ECO1_START) ECO_START_NAMES=$(ECO1_RESULTS)/start_cells.txt ECO_CONES=$(ECO1_WORK)/cones.tsv ECO_OUT_DB=$(ECO1_RESULTS)/5_1_eco_insert.odb \
	  $(ECO1_ORFS) run RUN_SCRIPT=$(ECO1_PROJECT)/flow/mlse_top_eco1/insert.tcl RUN_LOG_NAME_STEM=5_1_eco_insert \
	  > /dev/null
	grep -E '^eco:|DRT-0199|ERROR' $(ECO1_LOGS)/5_1_eco_insert.log | grep -v ' stitched ahead\| clocked from'

# Timing and limits repaired on extracted wires, then fillers
eco1-repair:
	ECO_IN_DB=5_1_eco_insert.odb ECO_START_NAMES=$(ECO1_RESULTS)/start_cells.txt \
	  $(ECO1_ORFS) run RUN_SCRIPT=$(ECO1_PROJECT)/tools/eco1_repair.tcl RUN_LOG_NAME_STEM=5_2_eco_repair \
	  > /dev/null
	cp $(ECO1_RESULTS)/eco.sdc $(ECO1_RESULTS)/5_route.sdc
	grep -E '^eco:|LPN-|ERROR' $(ECO1_LOGS)/5_2_eco_repair.log | tail -n 40

# Final report and GDS, as for the frozen top
eco1-finish:
	$(ECO1_ORFS) do-finish do-gds
	cp $(ECO1_RESULTS)/6_final.def $(ECO1_WORK)/final.def
	cp $(ECO1_RESULTS)/6_final.gds $(ECO1_WORK)/final.gds

layout-top-eco1:
	$(MAKE) --no-print-directory synth-top-eco1
	$(MAKE) --no-print-directory eco1-cones
	$(MAKE) --no-print-directory eco1-insert
	$(MAKE) --no-print-directory eco1-repair
	$(MAKE) --no-print-directory eco1-finish
