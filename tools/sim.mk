# Simulator rules

SIM_RTL_FILES = $(shell $(PYTHON) -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')
RESET_CHECK_DIR = build/reset_check

.PHONY: reset-check

# Four-state reset check of the RTL, from unknown power-up state
reset-check:
	@echo "reset-check: four-state simulation of mlse_top"
	@mkdir -p $(RESET_CHECK_DIR)
	$(SIM_EXE) sim $(SIM_RTL_FILES) tb/kit_cells.sv tb/mlse_reset_x_tb.sv --top mlse_reset_x_tb \
	  > $(RESET_CHECK_DIR)/sim.log 2>&1 || { tail -n 20 $(RESET_CHECK_DIR)/sim.log; exit 1; }
	@grep -q "RESET X CHECK PASS" $(RESET_CHECK_DIR)/sim.log || { tail -n 20 $(RESET_CHECK_DIR)/sim.log; exit 1; }
	@tail -n 1 $(RESET_CHECK_DIR)/sim.log

# The same on the patched sources of functional ECO 1
# The bench comes from the patched copy, whose patches may change it. A copy
# older than any patch fails, since it would check sources that are no longer
# the ECO's.
ECO1_RESET_DESIGN ?= eco/eco1/design.json
ECO1_RESET_SOURCES ?= build/mlse_top_eco1/src
ECO1_RESET_DIR ?= build/mlse_top_eco1/checks/reset_check
ECO1_RESET_TB = $(firstword $(wildcard $(ECO1_RESET_SOURCES)/tb/mlse_reset_x_tb.sv) tb/mlse_reset_x_tb.sv)
ECO1_RESET_CELLS = $(firstword $(wildcard $(ECO1_RESET_SOURCES)/tb/kit_cells.sv) tb/kit_cells.sv)

.PHONY: eco1-reset-check
eco1-reset-check:
	@echo "eco1-reset-check: four-state simulation of the patched mlse_top, sources from $(ECO1_RESET_DESIGN)"
	@mkdir -p $(ECO1_RESET_DIR)
	@$(PYTHON) -c 'import json, sys; print("\n".join(json.load(open(sys.argv[1]))["files"]))' $(ECO1_RESET_DESIGN) \
	  > $(ECO1_RESET_DIR)/files.f || { echo "eco1-reset-check: FAIL, cannot read $(ECO1_RESET_DESIGN)"; exit 1; }
	@for file in $$(cat $(ECO1_RESET_DIR)/files.f) $(ECO1_RESET_CELLS) $(ECO1_RESET_TB); do \
	  test -s $$file || { echo "eco1-reset-check: FAIL, no source $$file; run make eco1-src"; exit 1; }; \
	done
	@for patch in eco/eco1/*.patch; do \
	  test $$patch -ot $(ECO1_RESET_SOURCES)/patched || { echo "eco1-reset-check: FAIL, $$patch is newer than the patched copy; run make eco1-src"; exit 1; }; \
	done
	@echo "eco1-reset-check: bench $(ECO1_RESET_TB)"
	$(SIM_EXE) sim $$(cat $(ECO1_RESET_DIR)/files.f) $(ECO1_RESET_CELLS) $(ECO1_RESET_TB) --top mlse_reset_x_tb \
	  > $(ECO1_RESET_DIR)/sim.log 2>&1 || { tail -n 20 $(ECO1_RESET_DIR)/sim.log; exit 1; }
	@grep -q "RESET X CHECK PASS" $(ECO1_RESET_DIR)/sim.log || { tail -n 20 $(ECO1_RESET_DIR)/sim.log; exit 1; }
	@tail -n 1 $(ECO1_RESET_DIR)/sim.log
