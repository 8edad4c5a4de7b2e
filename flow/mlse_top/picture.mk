# Layout pictures of the placed top and tile

PICTURE_PROJECT  := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/../..)
PICTURE_PLATFORM ?= $(FLOW_HOME)/platforms/asap7
PICTURE_CELLS     = $(foreach vt,L R SL,$(PICTURE_PLATFORM)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef)
PICTURE_TECH      = $(PICTURE_PLATFORM)/lef/asap7_tech_1x_201209.lef
PICTURE_TOP_DEF  ?= $(PICTURE_PROJECT)/build/mlse_top/flow/placed.def
PICTURE_ROUTED_DEF ?= $(PICTURE_PROJECT)/build/mlse_top/flow/final.def
PICTURE_TILE_DEF ?= $(PICTURE_PROJECT)/build/mlse_tile/flow/placed.def
PICTURE_TILE_LEF ?= $(PICTURE_PROJECT)/build/mlse_tile/views/mlse_tile.lef
PICTURE_IMAGES   ?= $(PICTURE_PROJECT)/doc/images
PICTURE_TOP_WIDTH  ?= 1400
PICTURE_TILE_WIDTH ?= 160

# Draw offscreen, with one core
PICTURE_RUN = QT_QPA_PLATFORM=offscreen openroad -threads 1 -no_splash -exit \
  $(PICTURE_PROJECT)/flow/mlse_top/picture.tcl

.PHONY: top-picture top-routed-picture tile-picture
top-picture:
	mkdir -p $(PICTURE_IMAGES)
	PICTURE_LEFS="$(PICTURE_TECH) $(PICTURE_CELLS) $(PICTURE_TILE_LEF)" \
	PICTURE_DEF=$(PICTURE_TOP_DEF) PICTURE_PNG=$(PICTURE_IMAGES)/mlse_top_placed.png \
	PICTURE_WIDTH=$(PICTURE_TOP_WIDTH) $(PICTURE_RUN)

# Routed top with its signal and clock wires
top-routed-picture:
	mkdir -p $(PICTURE_IMAGES)
	PICTURE_LEFS="$(PICTURE_TECH) $(PICTURE_CELLS) $(PICTURE_TILE_LEF)" \
	PICTURE_DEF=$(PICTURE_ROUTED_DEF) PICTURE_PNG=$(PICTURE_IMAGES)/mlse_top.png \
	PICTURE_WIDTH=$(PICTURE_TOP_WIDTH) PICTURE_WIRES=1 $(PICTURE_RUN)

tile-picture:
	mkdir -p $(PICTURE_IMAGES)
	PICTURE_LEFS="$(PICTURE_TECH) $(PICTURE_CELLS)" \
	PICTURE_DEF=$(PICTURE_TILE_DEF) PICTURE_PNG=$(PICTURE_IMAGES)/mlse_tile_placed.png \
	PICTURE_WIDTH=$(PICTURE_TILE_WIDTH) $(PICTURE_RUN)

# Tile cells coloured by unit, with the hold buffers marked
PICTURE_UNITS_DEF  ?= $(PICTURE_PROJECT)/build/mlse_tile/flow/final.def
PICTURE_UNITS_PNG  ?= $(PICTURE_IMAGES)/mlse_tile_units.png
PICTURE_UNITS_CSV  ?= $(basename $(PICTURE_UNITS_PNG)).csv
PICTURE_UNITS_HOLD ?=
PICTURE_UNITS_SCALE ?= 8

.PHONY: tile-unit-picture
tile-unit-picture:
	python3 $(PICTURE_PROJECT)/scripts/unit_picture.py --def $(PICTURE_UNITS_DEF) \
	  $(foreach lef,$(PICTURE_TECH) $(PICTURE_CELLS),--lef $(lef)) \
	  --out $(PICTURE_UNITS_PNG) --table $(PICTURE_UNITS_CSV) --scale $(PICTURE_UNITS_SCALE) \
	  $(if $(PICTURE_UNITS_HOLD),--hold-list $(PICTURE_UNITS_HOLD))
