# Hand-off views

VIEWS_MK := $(lastword $(MAKEFILE_LIST))
VIEWS ?= build/views
VIEWS_CHECK ?= build/views-check
VIEWS_LOGS ?= build/views-logs
VIEWS_TILE_VIEWS ?= $(VIEWS)
VIEWS_JOBS ?= 2
VIEWS_THREADS ?= 4

# Time the views in the sign-off's own timer
# The router's timer picks another register as the mean-arrival reference and
# counts an output delay from the reference's early arrival, so numbers taken
# from it would not give the slack that the sign-off signed.
VIEWS_TIMER ?= openroad
VIEWS_PYTHON ?= $(or $(PYTHON_EXE),python3)
VIEWS_SIGNOFF_SDC ?= /opt/signoff/sdc.tcl
FLOW_HOME ?= /opt/orfs/flow

VIEWS_MODES = func shift
VIEWS_CORNERS = ss tt ff
VIEWS_CHECK_CORNERS ?= ss tt ff
upper = $(subst s,S,$(subst t,T,$(subst f,F,$(1))))

# Signed-off layouts and their sign-off exports
# A run for one level alone names it in VIEWS_LEVELS; the top's sign-off may
# stand under another name, as a functional ECO's does.
VIEWS_LEVELS ?= mlse_tile mlse_top
VIEWS_TOP_NAME ?= mlse_top
VIEWS_TILE_NAME ?= mlse_tile
VIEWS_TILE_INPUTS ?= build/mlse_tile/views-top
VIEWS_SIGNOFF ?= build/signoff
VIEWS_TOP_GDS ?= build/mlse_top/flow/final.gds
VIEWS_TILE_DEF ?= build/mlse_tile/flow/final.def
VIEWS_TOP_DEF ?= build/mlse_top/flow/final.def
VIEWS_LAYOUTS ?= $(foreach level,mlse_tile mlse_top,build/$(level)/flow/results/asap7/$(level)/base/6_final.odb)
tile_liberty_input = $(VIEWS_TILE_INPUTS)/mlse_tile_$(2)_$(1).lib
signoff_name = $(if $(filter mlse_top,$(1)),$(VIEWS_TOP_NAME),$(if $(filter mlse_tile,$(1)),$(VIEWS_TILE_NAME),$(1)))
signoff_db = $(VIEWS_SIGNOFF)/$(call signoff_name,$(1))/layout/final.odb
signoff_netlist = $(VIEWS_SIGNOFF)/$(call signoff_name,$(1))/layout/final.v
signoff_spef = $(VIEWS_SIGNOFF)/$(call signoff_name,$(1))/parasitics/$(call upper,$(2)).spef

# Kit libraries and abstracts, as the flow and the sign-off read them
KIT_DIR = $(FLOW_HOME)/platforms/asap7
KIT_LEF = $(KIT_DIR)/lef/asap7_tech_1x_201209.lef $(foreach vt,R L SL,$(KIT_DIR)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef)
kit_liberty = $(foreach vt,R L SL,$(foreach name,AO_$(vt)VT_$(1)_nldm_211120.lib.gz INVBUF_$(vt)VT_$(1)_nldm_220122.lib.gz \
  OA_$(vt)VT_$(1)_nldm_211120.lib.gz SEQ_$(vt)VT_$(1)_nldm_220123.lib SIMPLE_$(vt)VT_$(1)_nldm_211120.lib.gz,\
  $(KIT_DIR)/lib/NLDM/asap7sc7p5t_$(name)))

# Views of both levels
VIEWS_SDCS = $(foreach level,$(VIEWS_LEVELS),$(foreach mode,$(VIEWS_MODES),$(foreach corner,$(VIEWS_CORNERS),$(VIEWS)/$(level)_$(mode)_$(corner).sdc)))
VIEWS_TILE = $(addprefix $(VIEWS)/mlse_tile,.gds .lef .v .pg.v) \
  $(foreach mode,$(VIEWS_MODES),$(foreach corner,$(VIEWS_CORNERS),$(VIEWS)/mlse_tile_$(mode)_$(corner).lib)) \
  $(foreach corner,$(VIEWS_CORNERS),$(VIEWS)/mlse_tile_$(corner).spef)
VIEWS_TOP = $(addprefix $(VIEWS)/mlse_top,.gds .v .pg.v) \
  $(foreach corner,$(VIEWS_CORNERS),$(VIEWS)/mlse_top_$(corner).spef)
VIEWS_ALL = $(if $(filter mlse_tile,$(VIEWS_LEVELS)),$(VIEWS_TILE)) $(if $(filter mlse_top,$(VIEWS_LEVELS)),$(VIEWS_TOP)) $(VIEWS_SDCS) \
  $(VIEWS_SPARE_LISTS)

# Spare lists of layouts that carry spare cells
VIEWS_SPARES ?=
VIEWS_SPARE_LISTS = $(if $(VIEWS_SPARES),$(foreach level,$(VIEWS_LEVELS),$(VIEWS)/$(level)_spares.tsv))
VIEWS_SPARE_CHECK = $(foreach level,$(VIEWS_LEVELS),$(if $(VIEWS_SPARES),--spare-list $(level)=$(VIEWS)/$(level)_spares.tsv))

VIEWS_INPUTS = $(VIEWS_TILE_INPUTS)/mlse_tile.gds $(VIEWS_TILE_INPUTS)/mlse_tile.lef \
  $(foreach mode,$(VIEWS_MODES),$(foreach corner,$(VIEWS_CORNERS),$(call tile_liberty_input,$(mode),$(corner)))) \
  $(VIEWS_TOP_GDS) $(VIEWS_TILE_DEF) $(VIEWS_TOP_DEF) \
  $(foreach level,$(VIEWS_LEVELS),$(call signoff_db,$(level)) $(call signoff_netlist,$(level)) \
    $(foreach corner,$(VIEWS_CORNERS),$(call signoff_spef,$(level),$(corner)))) \
  $(VIEWS_SIGNOFF_SDC) $(KIT_LEF) $(foreach corner,$(VIEWS_CORNERS),$(call kit_liberty,$(call upper,$(corner))))

.PHONY: handoff-views views-check views-inputs

ifndef VIEWS_INNER

# Build in a make of its own, which knows no rule for any input
# The views are taken from whatever the last builds left, so no input is
# rebuilt from here, and a missing one stops the build.
handoff-views:
	$(MAKE) --no-print-directory -f $(VIEWS_MK) VIEWS_INNER=1 views-inputs
	$(MAKE) --no-print-directory -f $(VIEWS_MK) -j $(VIEWS_JOBS) VIEWS_INNER=1 handoff-views

# Read every view back as an integrator would
views-check:
	@echo "views-check: reading $(VIEWS) back into $(VIEWS_CHECK)"
	@VIEWS_KIT_LEF="$(KIT_LEF)" $(foreach corner,$(VIEWS_CORNERS),VIEWS_LIBERTY_$(corner)="$(call kit_liberty,$(call upper,$(corner)))") \
	  $(VIEWS_PYTHON) scripts/read_views.py --views $(VIEWS) --out $(VIEWS_CHECK) \
	    --tile-views $(VIEWS_TILE_VIEWS) --levels "$(VIEWS_LEVELS)" --signoff-name mlse_top=$(VIEWS_TOP_NAME) \
	    --signoff-name mlse_tile=$(VIEWS_TILE_NAME) $(VIEWS_SPARE_CHECK) \
	    --def $(VIEWS_SIGNOFF)/$(VIEWS_TOP_NAME)/layout/final.def --signoff $(VIEWS_SIGNOFF) --signoff-sdc $(VIEWS_SIGNOFF_SDC) \
	    --modes "$(VIEWS_MODES)" --corners "$(VIEWS_CHECK_CORNERS)" \
	    --timer $(VIEWS_TIMER) --jobs $(VIEWS_JOBS) --threads $(VIEWS_THREADS) \
	    --layouts "$(VIEWS_LAYOUTS) $(foreach level,$(VIEWS_LEVELS),$(call signoff_db,$(level)))"

# Views of functional ECO 1's routed top, beside the frozen views
# The ECO leaves the tile as it is, so only the top's views are written, and
# the check reads the tile's views from the frozen folder.
ECO1_VIEWS ?= build/views-mlse_top_eco1
ECO1_VIEWS_SETTINGS = VIEWS=$(ECO1_VIEWS) VIEWS_CHECK=build/views-check-mlse_top_eco1 VIEWS_LOGS=build/views-logs-mlse_top_eco1 \
  VIEWS_LEVELS=mlse_top VIEWS_TOP_NAME=mlse_top_eco1 VIEWS_TILE_VIEWS=$(VIEWS) \
  VIEWS_TOP_GDS=build/mlse_top_eco1/flow/final.gds VIEWS_TOP_DEF=build/mlse_top_eco1/flow/final.def \
  VIEWS_LAYOUTS=build/mlse_top_eco1/flow/results/asap7/mlse_top/base/6_final.odb

# Views of release 1.4, the spare tile and the spare top, with their spare lists
SPARES_VIEWS ?= build/views-spares
SPARES_VIEWS_SETTINGS = VIEWS=$(SPARES_VIEWS) VIEWS_CHECK=build/views-check-spares VIEWS_LOGS=build/views-logs-spares \
  VIEWS_TILE_NAME=mlse_tile_spares VIEWS_TOP_NAME=mlse_top_spares VIEWS_SPARES=1 \
  VIEWS_TILE_INPUTS=build/mlse_tile_spares/views-top \
  VIEWS_TOP_GDS=build/mlse_top_spares/flow/final.gds VIEWS_TILE_DEF=build/mlse_tile_spares/flow/final.def \
  VIEWS_TOP_DEF=build/mlse_top_spares/flow/final.def \
  VIEWS_LAYOUTS="build/mlse_tile_spares/flow/results/asap7/mlse_tile/base/6_final.odb build/mlse_top_spares/flow/results/asap7/mlse_top/base/6_final.odb"

.PHONY: spares-views spares-views-check
spares-views:
	$(MAKE) --no-print-directory -f $(VIEWS_MK) $(SPARES_VIEWS_SETTINGS) handoff-views

spares-views-check:
	$(MAKE) --no-print-directory -f $(VIEWS_MK) $(SPARES_VIEWS_SETTINGS) views-check

.PHONY: eco1-views eco1-views-check
eco1-views:
	$(MAKE) --no-print-directory -f $(VIEWS_MK) $(ECO1_VIEWS_SETTINGS) handoff-views

eco1-views-check:
	$(MAKE) --no-print-directory -f $(VIEWS_MK) $(ECO1_VIEWS_SETTINGS) views-check

else

handoff-views: $(VIEWS_ALL)
	@for file in $(VIEWS)/*; do \
	  case " $(VIEWS_ALL) " in *" $$file "*) ;; *) echo "views: removing $$file, which is no hand-off view"; rm -f "$$file";; esac; \
	done
	@echo "views: $(words $(VIEWS_ALL)) views in $(VIEWS)"

# Stop on any missing input, or on a sign-off or tile view older than its layout
# Either would hand off views of two different layouts.
not_older = if [ $(1) -ot $(2) ]; then echo "views: $(1) is older than $(2), $(3)"; stale=1; fi;
views-inputs:
	@missing=0; for file in $(VIEWS_INPUTS); do \
	  if [ ! -s "$$file" ]; then echo "views: missing input $$file"; missing=1; fi; \
	done; \
	if [ $$missing -ne 0 ]; then echo "views: FAILED, inputs missing"; exit 1; fi
	@stale=0; \
	$(if $(filter mlse_tile,$(VIEWS_LEVELS)),$(call not_older,$(call signoff_db,mlse_tile),$(VIEWS_TILE_DEF),so the tile's sign-off is not of its layout)) \
	$(call not_older,$(call signoff_db,mlse_top),$(VIEWS_TOP_DEF),so the top's sign-off is not of its layout) \
	$(call not_older,$(call signoff_db,mlse_top),$(VIEWS_TOP_GDS),so the top's sign-off is not of its GDS) \
	$(foreach file,$(filter $(VIEWS_TILE_INPUTS)/%,$(VIEWS_INPUTS)),$(call not_older,$(file),$(VIEWS_TILE_DEF),so it is not of the tile's layout)) \
	if [ $$stale -ne 0 ]; then echo "views: FAILED, inputs of different layouts"; exit 1; fi

# Copy the layouts, the abstract and the tile's models
$(VIEWS)/mlse_tile.%: $(VIEWS_TILE_INPUTS)/mlse_tile.%
	@mkdir -p $(@D)
	cp $< $@

$(VIEWS)/mlse_top.gds: $(VIEWS_TOP_GDS)
	@mkdir -p $(@D)
	cp $< $@

define tile_liberty_rule
$(VIEWS)/mlse_tile_$(1)_$(2).lib: $(call tile_liberty_input,$(1),$(2))
	@mkdir -p $$(@D)
	cp $$< $$@
endef
$(foreach mode,$(VIEWS_MODES),$(foreach corner,$(VIEWS_CORNERS),$(eval $(call tile_liberty_rule,$(mode),$(corner)))))

# Copy the routed netlists and parasitics that the sign-off timed
define level_rule
$(VIEWS)/$(1).v: $(call signoff_netlist,$(1))
	@mkdir -p $$(@D)
	cp $$< $$@

$(VIEWS)/$(1).pg.v: $(call signoff_db,$(1)) scripts/handoff_netlist.tcl
	@mkdir -p $$(@D) $(VIEWS_LOGS)
	@echo "views: writing $$@"
	@VIEW_DB=$(call signoff_db,$(1)) VIEW_OUTPUT=$$@ \
	  $(VIEWS_TIMER) -threads $(VIEWS_THREADS) -no_splash -exit scripts/handoff_netlist.tcl > $(VIEWS_LOGS)/$(1).pg.log 2>&1 \
	  || { rm -f $$@; tail -n 20 $(VIEWS_LOGS)/$(1).pg.log; echo "views: FAILED, log $(VIEWS_LOGS)/$(1).pg.log"; exit 1; }

endef
$(foreach level,$(VIEWS_LEVELS),$(eval $(call level_rule,$(level))))

# List each level's spares with the nearest chain hop on one clock leaf
$(VIEWS)/mlse_tile_spares.tsv: $(VIEWS_TILE_DEF) scripts/spare_list.py
	@mkdir -p $(@D)
	$(VIEWS_PYTHON) scripts/spare_list.py --def $(VIEWS_TILE_DEF) --level mlse_tile $(addprefix --lef ,$(KIT_LEF)) --out $@

$(VIEWS)/mlse_top_spares.tsv: $(VIEWS_TOP_DEF) $(VIEWS_TILE_INPUTS)/mlse_tile.lef scripts/spare_list.py
	@mkdir -p $(@D)
	$(VIEWS_PYTHON) scripts/spare_list.py --def $(VIEWS_TOP_DEF) --level mlse_top \
	  $(addprefix --lef ,$(KIT_LEF) $(VIEWS_TILE_INPUTS)/mlse_tile.lef) --out $@

define spef_rule
$(VIEWS)/$(1)_$(2).spef: $(call signoff_spef,$(1),$(2))
	@mkdir -p $$(@D)
	cp $$< $$@
endef
$(foreach level,$(VIEWS_LEVELS),$(foreach corner,$(VIEWS_CORNERS),$(eval $(call spef_rule,$(level),$(corner)))))

# Write each level's constraints for each mode and corner, one corner a session
# The top's session links the tile's model of the same mode and corner.
define sdc_rule
$(VIEWS)/$(1)_$(2)_$(3).sdc: scripts/handoff_sdc.tcl $(wildcard constraints/$(1)*.sdc) $(VIEWS_SIGNOFF_SDC) \
  $(call signoff_db,$(1)) $(call signoff_spef,$(1),$(3)) $(if $(filter mlse_top,$(1)),$(call tile_liberty_input,$(2),$(3)))
	@mkdir -p $$(@D) $(VIEWS_LOGS)
	@echo "views: writing $$@"
	@VIEW_LEVEL=$(1) VIEW_MODE=$(2) VIEW_CORNER=$(3) VIEW_SDC=constraints/$(1).sdc VIEW_SIGNOFF_SDC=$(VIEWS_SIGNOFF_SDC) \
	  VIEW_DB=$(call signoff_db,$(1)) VIEW_SPEF=$(call signoff_spef,$(1),$(3)) VIEW_OUTPUT=$$@ \
	  VIEW_LIBERTY="$(call kit_liberty,$(call upper,$(3))) $(if $(filter mlse_top,$(1)),$(call tile_liberty_input,$(2),$(3)))" \
	  $(VIEWS_TIMER) -threads $(VIEWS_THREADS) -no_splash -exit scripts/handoff_sdc.tcl > $(VIEWS_LOGS)/$$(@F).log 2>&1 \
	  || { rm -f $$@; tail -n 20 $(VIEWS_LOGS)/$$(@F).log; echo "views: FAILED, log $(VIEWS_LOGS)/$$(@F).log"; exit 1; }
	@grep "^handoff_sdc:" $(VIEWS_LOGS)/$$(@F).log
endef
$(foreach level,$(VIEWS_LEVELS),$(foreach mode,$(VIEWS_MODES),$(foreach corner,$(VIEWS_CORNERS),\
  $(eval $(call sdc_rule,$(level),$(mode),$(corner))))))

endif
