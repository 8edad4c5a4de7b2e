# Tool commands and synthesis rules

SYNTH_EXE ?= gatesyn
PNR_EXE ?= laypnr
SIM_EXE ?= poppy
EQCHECK_EXE ?= eqcheck
TOOL_THREADS ?= 8
PYTHON ?= python3

SEGMENT_LENGTH ?= 6
SYNTH_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)
SYNTH_TILE_SDC ?= $(SYNTH_ROOT)/constraints/mlse_tile.sdc
SYNTH_TOP_SDC ?= $(SYNTH_ROOT)/constraints/mlse_top.sdc
SDC_HELPER_DIR ?= /opt/signoff

# Clock used only while a level has no constraints yet
SYNTH_FALLBACK_PERIOD_PS ?= 889

# Segment-length variants
# The default length builds into synth/, any other into synth-slN/.
synth_dir = $(SYNTH_ROOT)/build/$(1)/synth$(if $(filter 6,$(2)),,-sl$(2))
synth_defines = $(if $(filter 6,$(1)),,MLSE_SEGMENT_LENGTH=$(1))

SYNTH_RTL_FILES := $(addprefix $(SYNTH_ROOT)/,$(shell cd $(SYNTH_ROOT) && $(PYTHON) -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))' 2>/dev/null))

# Synthesis of one level at one segment length
# Arguments: level, segment length, constraints, black boxes, extra barred cells.
define synth_rule
$(call synth_dir,$(1),$(2))/$(1).v: $(SYNTH_ROOT)/design.json $$(SYNTH_RTL_FILES) $(SYNTH_ROOT)/tools/synth.tcl $$(wildcard $(3))
	@echo "synth: $(1) at segment length $(2)"
	@rm -rf $$(@D)
	@mkdir -p $$(@D)
	cd $(SYNTH_ROOT) && $(PYTHON) -c 'import json; print("\n".join(json.load(open("design.json"))["files"]))' > $$(@D)/files.f
	cd $(SYNTH_ROOT) && \
	SYNTH_TOP=$(1) \
	SYNTH_OUT_DIR=$$(@D) \
	SYNTH_FILE_LIST=$$(@D)/files.f \
	SYNTH_DEFINES="$(call synth_defines,$(2))" \
	SYNTH_BLACKBOXES="$(4)" \
	SYNTH_DONT_USE="$(5)" \
	SYNTH_SDC=$(3) \
	SYNTH_SDC_READ_DIR=$(SDC_HELPER_DIR) \
	SYNTH_PERIOD=$(SYNTH_FALLBACK_PERIOD_PS) \
	SYNTH_THREADS=$(TOOL_THREADS) \
	$(SYNTH_EXE) $(SYNTH_ROOT)/tools/synth.tcl > $$(@D)/synth.log 2>&1 \
	  || { tail -n 30 $$(@D)/synth.log; rm -f $$@; exit 1; }
	@grep -E '^synth:|^Warning: no constraints|FLOW-04[02]' $$(@D)/synth.log
endef

$(foreach length,6 8,$(eval $(call synth_rule,mlse_tile,$(length),$(SYNTH_TILE_SDC),)))
# The top bars the 3-3 complex gates: in its dense middle the router left shorts
# on their many M1 pins three times, the last time between two stacked OA332s.
SYNTH_TOP_DONT_USE = OA33* AO33*
$(foreach length,6 8,$(eval $(call synth_rule,mlse_top,$(length),$(SYNTH_TOP_SDC),mlse_tile,$(SYNTH_TOP_DONT_USE))))

.PHONY: synth-tile synth-top synth-counts equivalence-tile

synth-tile: $(call synth_dir,mlse_tile,$(SEGMENT_LENGTH))/mlse_tile.v

synth-top: $(call synth_dir,mlse_top,$(SEGMENT_LENGTH))/mlse_top.v

# Cell counts of both segment lengths
SYNTH_COUNT_NETLISTS = $(foreach length,6 8,$(call synth_dir,mlse_tile,$(length))/mlse_tile.v $(call synth_dir,mlse_top,$(length))/mlse_top.v)

.NOTPARALLEL: synth-counts

synth-counts: $(SYNTH_COUNT_NETLISTS)
	$(PYTHON) $(SYNTH_ROOT)/tools/synth_counts.py $(foreach length,6 8,$(length):$(call synth_dir,mlse_tile,$(length)):$(call synth_dir,mlse_top,$(length)))

# Equivalence of a tile netlist with the RTL
# The checker refuses inputs in its working folder and paths through links,
# so the job runs in the resolved folder with every input copied into in/.
# EQUIVALENCE_SCAN=1 holds scan_en at 0 and drops scan_out from both designs.
# EQCHECK_GOLDEN_X=dont_care lets any value pass where the RTL leaves one open,
# which the reference's findings list as x.
NETLIST ?= $(call synth_dir,mlse_tile,$(SEGMENT_LENGTH))/mlse_tile.v
EQUIVALENCE_SCAN ?= 0
EQCHECK_BUDGET_S ?= 1800
EQCHECK_GOLDEN_X ?= free
TILE_EQCHECK_DIR = $(SYNTH_ROOT)/build/mlse_tile/eqcheck
TILE_SYNTH_DIR = $(call synth_dir,mlse_tile,$(SEGMENT_LENGTH))
ASAP7_SS_LVT_LIBS = $(foreach group,SIMPLE INVBUF AO OA SEQ,$(wildcard $(FLOW_HOME)/platforms/asap7/lib/NLDM/asap7sc7p5t_$(group)_LVT_SS_nldm_*.lib*))

# A placed or routed netlist also holds the SLVT cells that repair chose
ASAP7_SS_NETLIST_LIBS = $(ASAP7_SS_LVT_LIBS) $(foreach group,SIMPLE INVBUF AO OA SEQ,$(wildcard $(FLOW_HOME)/platforms/asap7/lib/NLDM/asap7sc7p5t_$(group)_SLVT_SS_nldm_2*.lib*))

equivalence-tile: $(TILE_SYNTH_DIR)/mlse_tile.v
	@echo "eqcheck: $(NETLIST) against the RTL"
	@test -f "$(NETLIST)" || { echo "eqcheck: no netlist $(NETLIST)"; exit 1; }
	rm -rf $(TILE_EQCHECK_DIR)
	mkdir -p $(TILE_EQCHECK_DIR)/in
	cp -r $(TILE_SYNTH_DIR)/stages $(TILE_EQCHECK_DIR)/in/stages
ifeq ($(EQUIVALENCE_SCAN),1)
	cd $(SYNTH_ROOT) && $(SYNTH_EXE) ref --top mlse_tile --threads $(TOOL_THREADS) \
	  $(addprefix --lib ,$(ASAP7_SS_LVT_LIBS)) \
	  $(addprefix -D ,$(call synth_defines,$(SEGMENT_LENGTH))) \
	  --remove-port scan_out \
	  --findings $(TILE_EQCHECK_DIR)/findings.txt \
	  -o $(TILE_EQCHECK_DIR)/in/mlse_tile.ref.v \
	  -f $(TILE_SYNTH_DIR)/files.f
	$(PYTHON) $(SYNTH_ROOT)/tools/remove_ports.py --top mlse_tile --port scan_out \
	  $(NETLIST) $(TILE_EQCHECK_DIR)/in/mlse_tile.v
else
	cp $(TILE_SYNTH_DIR)/reference/mlse_tile.ref.v $(TILE_SYNTH_DIR)/reference/mlse_tile.ref.v.boxes $(TILE_EQCHECK_DIR)/in/
	cp $(TILE_SYNTH_DIR)/reference/findings.txt $(TILE_EQCHECK_DIR)/findings.txt
	cp $(NETLIST) $(TILE_EQCHECK_DIR)/in/mlse_tile.v
endif
	@if grep -qE '^(x|undriven|full_case|parallel_case) ' $(TILE_EQCHECK_DIR)/findings.txt; then \
	  echo "eqcheck: note, the reference holds values that the RTL leaves open:"; \
	  grep -E '^(x|undriven|full_case|parallel_case|warning) ' $(TILE_EQCHECK_DIR)/findings.txt; \
	fi
	@{ \
	  echo "input_paths:"; \
	  echo "  - ['in/mlse_tile.ref.v', 'in/mlse_tile.ref.v.boxes']"; \
	  echo "  - ['in/mlse_tile.v', 'in/mlse_tile.ref.v.boxes']"; \
	  echo "verilog_design1_top: 'mlse_tile'"; \
	  echo "verilog_design2_top: 'mlse_tile'"; \
	  libs=$$(printf "'%s', " $(ASAP7_SS_NETLIST_LIBS)); \
	  echo "liberty_files: [$${libs%, }]"; \
	  echo "mode: replace"; \
	  echo "golden_x: $(EQCHECK_GOLDEN_X)"; \
	  echo "coarse_cells: true"; \
	  echo "clock: ['clk']"; \
	  echo "hints: ['in/stages']"; \
	  if [ "$(EQUIVALENCE_SCAN)" = 1 ]; then echo "constants: {scan_en: 0}"; fi; \
	  echo "threads: $(TOOL_THREADS)"; \
	  echo "budget_wall_s: $(EQCHECK_BUDGET_S)"; \
	  echo "report_json: 'report.json'"; \
	  echo "log_file: 'eqcheck.log'"; \
	} > $(TILE_EQCHECK_DIR)/in/job.yaml
	cd "$$(realpath $(TILE_EQCHECK_DIR))" && $(EQCHECK_EXE) --config in/job.yaml \
	  || { status=$$?; echo "eqcheck: FAIL, exit $$status"; exit 1; }
	@echo "eqcheck: PASS, $(NETLIST) equals the RTL"

# Synthesis of the ECO's patched top, from the patched copy of the sources
ECO1_SYNTH_DIR = $(SYNTH_ROOT)/build/mlse_top_eco1/synth
ECO1_DESIGN = $(SYNTH_ROOT)/eco/eco1/design.json

$(ECO1_SYNTH_DIR)/mlse_top.v: $(SYNTH_ROOT)/build/mlse_top_eco1/src/patched $(ECO1_DESIGN) $(SYNTH_ROOT)/tools/synth.tcl $(SYNTH_TOP_SDC)
	@echo "synth: mlse_top of functional ECO 1"
	@rm -rf $(@D)
	@mkdir -p $(@D)
	$(PYTHON) -c 'import json, sys; print("\n".join(json.load(open(sys.argv[1]))["files"]))' $(ECO1_DESIGN) > $(@D)/files.f
	cd $(SYNTH_ROOT) && \
	SYNTH_TOP=mlse_top \
	SYNTH_OUT_DIR=$(@D) \
	SYNTH_FILE_LIST=$(@D)/files.f \
	SYNTH_DEFINES="" \
	SYNTH_BLACKBOXES="mlse_tile" \
	SYNTH_DONT_USE="$(SYNTH_TOP_DONT_USE)" \
	SYNTH_SDC=$(SYNTH_TOP_SDC) \
	SYNTH_SDC_READ_DIR=$(SDC_HELPER_DIR) \
	SYNTH_PERIOD=$(SYNTH_FALLBACK_PERIOD_PS) \
	SYNTH_THREADS=$(TOOL_THREADS) \
	$(SYNTH_EXE) $(SYNTH_ROOT)/tools/synth.tcl > $(@D)/synth.log 2>&1 \
	  || { tail -n 30 $(@D)/synth.log; rm -f $@; exit 1; }
	@grep -E '^synth:|^Warning: no constraints|FLOW-04[02]' $(@D)/synth.log

.PHONY: synth-top-eco1
synth-top-eco1: $(ECO1_SYNTH_DIR)/mlse_top.v
