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

# Equivalence of the ECO's final netlist with the patched RTL
# As for the tile with scan: scan_en is held at 0 and scan_out leaves both
# designs. The tiles are black boxes compared at their pins; their scan_in
# pins are tied to 0 in both, because the stitch feeds each tile's second
# chain from the top's flops where the RTL feeds it from the tile's first.
ECO1_EQCHECK_DIR = $(ECO1_PROJECT)/build/mlse_top_eco1/eqcheck
ECO1_SYNTH = $(ECO1_PROJECT)/build/mlse_top_eco1/synth
ECO1_FINAL_NETLIST = $(ECO1_RESULTS)/6_final.v
ECO1_RVT_LIBS = $(foreach group,SIMPLE INVBUF AO OA SEQ,$(wildcard $(FLOW_HOME)/platforms/asap7/lib/NLDM/asap7sc7p5t_$(group)_RVT_SS_nldm_2*.lib*))

.PHONY: equivalence-top-eco1
equivalence-top-eco1:
	@echo "eqcheck: $(ECO1_FINAL_NETLIST) against the patched RTL"
	@test -f "$(ECO1_FINAL_NETLIST)" || { echo "eqcheck: no netlist $(ECO1_FINAL_NETLIST)"; exit 1; }
	rm -rf $(ECO1_EQCHECK_DIR)
	mkdir -p $(ECO1_EQCHECK_DIR)/in
	cp -r $(ECO1_SYNTH)/stages $(ECO1_EQCHECK_DIR)/in/stages
	cd $(ECO1_PROJECT) && $(SYNTH_EXE) ref --top mlse_top --threads $(TOOL_THREADS) \
	  $(addprefix --lib ,$(ASAP7_SS_LVT_LIBS)) --blackbox mlse_tile \
	  --remove-port scan_out \
	  --findings $(ECO1_EQCHECK_DIR)/findings.txt \
	  -o $(ECO1_EQCHECK_DIR)/reference.v \
	  -f $(ECO1_SYNTH)/files.f
	cp $(ECO1_EQCHECK_DIR)/reference.v.boxes $(ECO1_EQCHECK_DIR)/in/mlse_top.ref.v.boxes
	$(PYTHON) $(ECO1_PROJECT)/tools/tie_box_pins.py --master mlse_tile --tie "scan_in=2'b00" \
	  $(ECO1_EQCHECK_DIR)/reference.v $(ECO1_EQCHECK_DIR)/in/mlse_top.ref.v
	$(PYTHON) $(ECO1_PROJECT)/tools/remove_ports.py --top mlse_top --port scan_out \
	  $(ECO1_FINAL_NETLIST) $(ECO1_EQCHECK_DIR)/netlist.v
	$(PYTHON) $(ECO1_PROJECT)/tools/tie_box_pins.py --master mlse_tile --tie "scan_in=2'b00" \
	  $(ECO1_EQCHECK_DIR)/netlist.v $(ECO1_EQCHECK_DIR)/in/mlse_top.v
	@if grep -qE '^(x|undriven|full_case|parallel_case) ' $(ECO1_EQCHECK_DIR)/findings.txt; then \
	  echo "eqcheck: note, the reference holds values that the RTL leaves open:"; \
	  grep -E '^(x|undriven|full_case|parallel_case|warning) ' $(ECO1_EQCHECK_DIR)/findings.txt; \
	fi
	@{ \
	  echo "input_paths:"; \
	  echo "  - ['in/mlse_top.ref.v', 'in/mlse_top.ref.v.boxes']"; \
	  echo "  - ['in/mlse_top.v', 'in/mlse_top.ref.v.boxes']"; \
	  echo "verilog_design1_top: 'mlse_top'"; \
	  echo "verilog_design2_top: 'mlse_top'"; \
	  libs=$$(printf "'%s', " $(ASAP7_SS_NETLIST_LIBS) $(ECO1_RVT_LIBS)); \
	  echo "liberty_files: [$${libs%, }]"; \
	  echo "mode: replace"; \
	  echo "golden_x: $(EQCHECK_GOLDEN_X)"; \
	  echo "coarse_cells: true"; \
	  echo "clock: ['clk']"; \
	  echo "hints: ['in/stages']"; \
	  echo "constants: {scan_en: 0}"; \
	  echo "threads: $(TOOL_THREADS)"; \
	  echo "budget_wall_s: $(EQCHECK_BUDGET_S)"; \
	  echo "report_json: 'report.json'"; \
	  echo "log_file: 'eqcheck.log'"; \
	} > $(ECO1_EQCHECK_DIR)/in/job.yaml
	cd "$$(realpath $(ECO1_EQCHECK_DIR))" && $(EQCHECK_EXE) --config in/job.yaml \
	  || { status=$$?; echo "eqcheck: FAIL, exit $$status"; exit 1; }
	@echo "eqcheck: PASS, $(ECO1_FINAL_NETLIST) equals the patched RTL"
