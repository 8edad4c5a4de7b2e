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
