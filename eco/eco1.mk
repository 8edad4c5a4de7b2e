# Functional ECO 1: the patched copy of the sources

ECO1_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)
ECO1_SRC = $(ECO1_ROOT)/build/mlse_top_eco1/src
ECO1_PATCHES = $(sort $(wildcard $(ECO1_ROOT)/eco/eco1/*.patch))
ECO1_FROZEN = $(wildcard $(ECO1_ROOT)/rtl/*.sv $(ECO1_ROOT)/tb/*.sv $(ECO1_ROOT)/model/*.py)

.PHONY: eco1-src

eco1-src: $(ECO1_SRC)/patched

# Copy the frozen sources, apply every patch, and write the vectors from the patched model
$(ECO1_SRC)/patched: $(ECO1_FROZEN) $(ECO1_PATCHES)
	@echo "eco1: patching a copy of the sources in $(ECO1_SRC)"
	rm -rf $(ECO1_SRC)
	mkdir -p $(ECO1_SRC)
	cp -r $(ECO1_ROOT)/rtl $(ECO1_ROOT)/tb $(ECO1_ROOT)/model $(ECO1_SRC)/
	for patch in $(ECO1_PATCHES); do \
	  echo "eco1: applying $$(basename $$patch)"; \
	  patch --quiet --forward --batch -p1 -d $(ECO1_SRC) < $$patch || exit 1; \
	done
	cd $(ECO1_SRC) && $(PYTHON) model/generate_cases.py --out tests/cases > generate_cases.log
	touch $@

.PHONY: signoff-top-eco1 ci-function-eco1 frozen-defs

# Sign-off of the ECO's top, beside the frozen top's
signoff-top-eco1:
	$(SIGNOFF) run signoff/mlse_top_eco1.toml -j $(SIGNOFF_RUN_JOBS) $(SIGNOFF_ARGS)

# Function of the patched copy: sources, testbench, coverage and mutants
# Its mutants take longest in CI and run on after the other groups end, so it gets eight jobs.
ci-function-eco1: eco1-src
	$(SIGNOFF) run signoff/mlse_top_eco1.toml --only lock,design,bench,coverage,mutants -j 8 --out build/ci/eco1-function

# The layouts of earlier releases must be theirs, byte for byte
frozen-defs:
	@cd $(ECO1_ROOT) && md5sum --check eco/eco1/frozen_defs.md5 || \
	  { echo "frozen-defs: a layout differs from its release's"; exit 1; }
	@echo "frozen-defs: the tile's DEF is release 1.2's, and the top's and the ECO's top's are release 1.5's"

# Routed top after the ECO, its added cells in red and registers in blue
ECO1_PICTURE_LEFS = $(FLOW_HOME)/platforms/asap7/lef/asap7_tech_1x_201209.lef \
  $(foreach vt,L R SL,$(FLOW_HOME)/platforms/asap7/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef) \
  $(ECO1_ROOT)/build/mlse_tile/views/mlse_tile.lef

.PHONY: eco1-picture
eco1-picture:
	$(PYTHON) scripts/eco_picture.py --start build/mlse_top/flow/final.def --final build/mlse_top_eco1/flow/final.def \
	  $(foreach lef,$(ECO1_PICTURE_LEFS),--lef $(lef)) --out doc/images/mlse_top_eco1.png
