# ============================================================================
# Makefile : build, test and sign-off targets of Saumur-DCU
# ============================================================================

ROOT  := $(abspath $(dir $(firstword $(MAKEFILE_LIST))))
BUILD ?= build

# Products: dcu and its derivative dcu_m128 on the 128x64 macro.
# PRODUCT=dcu_m128 selects the derivative's design file, sign-off
# configuration, layout settings and build folder.
PRODUCT     ?= dcu
DESIGN_FILE := $(if $(filter dcu,$(PRODUCT)),design.json,$(PRODUCT).json)
CONFIG       = signoff/$(PRODUCT).toml
BUILD_NAME  := $(PRODUCT)

ifneq ($(PRODUCT),dcu)
RTL_FILES     := $(addprefix $(ROOT)/,$(shell python3 -c 'import json; print(" ".join(json.load(open("$(ROOT)/$(DESIGN_FILE)"))["files"]))'))
FLOW_CONFIG   := $(ROOT)/flow/$(PRODUCT).mk
MACRO_MASTER  := fakeram7_128x64
BANNED_MACROS := fakeram_256x128 fakeram_256x64
PRODUCT_HOOKS := $(sort $(wildcard $(ROOT)/flow/m128/*.tcl))
MODE_SDC_DIR  := $(ROOT)/constraints/m128
FLOW_SDC      := $(MODE_SDC_DIR)/dcu.sdc
SYNTH_SDC     := $(MODE_SDC_DIR)/dcu_synth.sdc
CONSTRAINTS   := $(sort $(wildcard $(ROOT)/constraints/*.* $(MODE_SDC_DIR)/*))
endif

.PHONY: all test function model

all: test

-include tools/tools.mk
-include tools/sim.mk
-include flow/flow.mk
-include flow/handoff.mk
-include flow/eco.mk
-include tb/bench.mk
-include tb/netlist/scan.mk
-include formal/formal.mk

# ----------------------------------------------------------------------------
# Continuous integration: function, model, flow through placement
# ----------------------------------------------------------------------------
# The two products' chains run side by side, each on its own build folder,
# and beside them the function checks of the patched copy in eco/.
test: platform
	$(MAKE) --no-print-directory -j3 -O chain-dcu chain-dcu_m128 $(if $(ECO_PATCHES),eco-function)
	$(MAKE) --no-print-directory model

# After its placement the dcu_m128 chain holds the build to release 4.0: its
# design inputs and its placed stage (make PRODUCT=dcu_m128 check-release).
# Each chain runs its own steps one at a time: the layout flow's make is not
# safe to run in parallel within one build folder.
chain-%:
	$(MAKE) --no-print-directory -j1 PRODUCT=$* function ci
	$(if $(RELEASE_$*),$(MAKE) --no-print-directory -j1 PRODUCT=$* check-release)

# Bench, coverage and mutants on the RTL
function:
	signoff run $(CONFIG) --only lock,design,bench,coverage,mutants --out $(BUILD)/signoff/$(PRODUCT).function

# Reference model
model:
	python3 model/test_model.py

