# Spare cells: sign-off, own checks, views and pictures of the spare tile and top

SPARES_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)
SPARE_KIT_LEFS = $(FLOW_HOME)/platforms/asap7/lef/asap7_tech_1x_201209.lef \
  $(foreach vt,L R SL,$(FLOW_HOME)/platforms/asap7/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef)
SPARE_TILE_DEF = build/mlse_tile_spares/flow/final.def
SPARE_TOP_DEF = build/mlse_top_spares/flow/final.def
SPARE_TILE_GDS = build/mlse_tile_spares/flow/final.gds
SPARE_TOP_GDS = build/mlse_top_spares/flow/final.gds

.PHONY: signoff-tile-spares signoff-top-spares spares-tile-check spares-slvt-share spares-picture merged-tile-check merged-tile-check-fault

# Sign-off of the spare tile and the spare top
signoff-tile-spares:
	$(SIGNOFF) run signoff/mlse_tile_spares.toml -j $(SIGNOFF_RUN_JOBS) $(SIGNOFF_ARGS)

signoff-top-spares:
	$(SIGNOFF) run signoff/mlse_top_spares.toml -j $(SIGNOFF_RUN_JOBS) $(SIGNOFF_ARGS)

# Floorplan and scan rules on the spare tile
spares-tile-check:
	$(PYTHON) scripts/check_floorplan.py --def $(SPARE_TILE_DEF) --config $(TILE_CONFIG) --netlist $(TILE_RESULTS)/1_2_yosys.v

# SLVT share of the spare tile and the spare top
spares-slvt-share:
	$(PYTHON) scripts/slvt_share.py --def tile=$(SPARE_TILE_DEF) --def top=$(SPARE_TOP_DEF)

# Placement pictures with the spares marked, registers in blue
spares-picture:
	$(PYTHON) scripts/eco_picture.py --start build/mlse_tile/flow/final.def --final $(SPARE_TILE_DEF) \
	  $(addprefix --lef ,$(SPARE_KIT_LEFS)) --width 300 --out doc/images/mlse_tile_spares.png
	$(PYTHON) scripts/eco_picture.py --start build/mlse_top_eco1/flow/final.def --final $(SPARE_TOP_DEF) \
	  $(addprefix --lef ,$(SPARE_KIT_LEFS) build/mlse_tile_spares/views/mlse_tile.lef) --out doc/images/mlse_top_spares.png

# Every arc of the spare tile's models against release 1.2's, within 1 ps
.PHONY: spares-models
spares-models:
	$(PYTHON) scripts/compare_models.py --tolerance-ps 1 --jobs 4 --pattern 'mlse_tile*.lib' \
	  build/mlse_tile/views-top build/mlse_tile_spares/views-top \
	  build/mlse_tile/views build/mlse_tile_spares/views \
	  build/mlse_tile/views-position build/mlse_tile_spares/views-position

# Clusters, mix, ties and distribution of both levels
.PHONY: spares-check spares-check-faults
spares-check:
	$(PYTHON) scripts/spare_check.py --level tile --def $(SPARE_TILE_DEF)
	$(PYTHON) scripts/spare_check.py --level top --def $(SPARE_TOP_DEF) --lef build/mlse_tile_spares/views-top/mlse_tile.lef

# The spare check and the floorplan check on faulty copies, each of which must fail
SPARE_FAULTS = build/spare-faults
spares-check-faults:
	@mkdir -p $(SPARE_FAULTS)
	@for kind in cut moved master slvt; do \
	  $(PYTHON) tests/cases/spares/bad_copy.py --kind $$kind --def $(SPARE_TILE_DEF) --out $(SPARE_FAULTS)/tile_$$kind.def > /dev/null || exit 1; \
	  if $(PYTHON) scripts/spare_check.py --level tile --def $(SPARE_FAULTS)/tile_$$kind.def > $(SPARE_FAULTS)/tile_$$kind.log 2>&1; then \
	    echo "spares-check-faults: FAIL, the spare check passed a tile copy of kind $$kind"; exit 1; fi; \
	  echo "spare check on a tile copy, $$kind: $$(grep -m1 '^FAIL' $(SPARE_FAULTS)/tile_$$kind.log)"; \
	done
	@for kind in cut moved channel; do \
	  $(PYTHON) tests/cases/spares/bad_copy.py --kind $$kind --def $(SPARE_TOP_DEF) --out $(SPARE_FAULTS)/top_$$kind.def \
	    $$(test $$kind = moved && echo --dx 88 --dy 0) > /dev/null || exit 1; \
	  if $(PYTHON) scripts/spare_check.py --level top --def $(SPARE_FAULTS)/top_$$kind.def \
	    --lef build/mlse_tile_spares/views-top/mlse_tile.lef > $(SPARE_FAULTS)/top_$$kind.log 2>&1; then \
	    echo "spares-check-faults: FAIL, the spare check passed a top copy of kind $$kind"; exit 1; fi; \
	  echo "spare check on a top copy, $$kind: $$(grep -m1 '^FAIL' $(SPARE_FAULTS)/top_$$kind.log)"; \
	done
	@if $(PYTHON) scripts/check_floorplan.py --def $(SPARE_FAULTS)/tile_cut.def --config $(TILE_CONFIG) \
	  --netlist $(TILE_RESULTS)/1_2_yosys.v > $(SPARE_FAULTS)/floorplan_cut.log 2>&1; then \
	  echo "spares-check-faults: FAIL, the floorplan check passed a tile copy with a cut tie"; exit 1; fi
	@echo "floorplan check on a tile copy, cut: $$(grep -m1 'FAIL' $(SPARE_FAULTS)/floorplan_cut.log)"
	@echo "spares-check-faults: every faulty copy failed"

# The tile inside each top's GDS is the tile that the top is laid out with
# The merge takes the tile's GDS from the top-use views; a copy from another
# release's folder once put release 1.2's tile into the spare top.
MERGED_PYTHON ?= $(or $(PYTHON_EXE),python3)
merged-tile-check:
	$(MERGED_PYTHON) scripts/merged_tile_check.py --top-gds build/mlse_top/flow/final.gds --tile-gds build/mlse_tile/flow/final.gds
	$(MERGED_PYTHON) scripts/merged_tile_check.py --top-gds build/mlse_top_eco1/flow/final.gds --tile-gds build/mlse_tile/flow/final.gds
	$(MERGED_PYTHON) scripts/merged_tile_check.py --top-gds $(SPARE_TOP_GDS) --tile-gds $(SPARE_TILE_GDS)

# The check on a top with the other release's tile, which must fail
merged-tile-check-fault:
	! $(MERGED_PYTHON) scripts/merged_tile_check.py --top-gds build/mlse_top/flow/final.gds --tile-gds $(SPARE_TILE_GDS)
	@echo "merged tile check: failed on release 1.2's top against the spare tile, as it should"
