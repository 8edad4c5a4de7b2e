# Router sessions and log checks for continuous integration

CI_TILE_DB = $(TILE_RESULTS)/3_place.odb
CI_TILE_NETLIST = $(TILE_FLOW)/placed.v
CI_TILE_LOGS = $(TILE_FLOW)/logs/asap7/mlse_tile/base

# Messages of the router's timer that name an object the constraints did not
# find, or an exception left with nothing to act on
CI_UNMATCHED = STA-0138|STA-0349|STA-0361|STA-0363|STA-0366|STA-047[0-9]

.PHONY: ci-tile-netlist ci-tile-check-placed ci-tile-constraint-names

# Netlist of the placed tile, scan included
ci-tile-netlist:
	@echo "ci: netlist of the placed tile"
	echo 'read_db $(CI_TILE_DB); write_verilog $(CI_TILE_NETLIST)' > $(TILE_FLOW)/write_placed_netlist.tcl
	$(PNR_EXE) -threads $(PNR_THREADS) -no_splash -exit $(TILE_FLOW)/write_placed_netlist.tcl > $(TILE_FLOW)/write_placed_netlist.log 2>&1

# Supplies, endpoints and macros of the placed tile
ci-tile-check-placed:
	@echo "ci: placed-design rules of the tile"
	CHECK_DB=$(CI_TILE_DB) CHECK_SDC=$(TILE_SDC) \
	WC_NLDM_LIB_FILES="$(foreach group,SIMPLE INVBUF AO OA SEQ,$(wildcard $(FLOW_HOME)/platforms/asap7/lib/NLDM/asap7sc7p5t_$(group)_LVT_SS_nldm_2*.lib*) $(wildcard $(FLOW_HOME)/platforms/asap7/lib/NLDM/asap7sc7p5t_$(group)_SLVT_SS_nldm_2*.lib*))" \
	  $(PNR_EXE) -threads $(PNR_THREADS) -no_splash -exit $(PNR_PROJECT)/flow/common/check_placed.tcl \
	  > $(TILE_FLOW)/check_placed.log 2>&1 || { grep -v '^read ' $(TILE_FLOW)/check_placed.log | tail -n 30; exit 1; }
	@grep '^check:' $(TILE_FLOW)/check_placed.log

# Constraints that name nothing, as the flow read them
ci-tile-constraint-names:
	@echo "ci: constraint names in the tile flow's logs"
	@if grep -E '$(CI_UNMATCHED)' $(CI_TILE_LOGS)/*.log; then echo "ci: constraints name objects that do not exist"; exit 1; fi
	@echo "ci: every constraint found its objects"

# Tools that come with the machine and cannot be installed by a package
.PHONY: tools-check
tools-check:
	@for tool in $(SIGNOFF) $(SYNTH_EXE) $(PNR_EXE) $(SIM_EXE) $(EQCHECK_EXE) verilator openroad yosys; do \
	  command -v $$tool > /dev/null || { echo "ci: $$tool is not installed on this machine"; exit 1; }; \
	done
	@echo "ci: every tool is installed"
