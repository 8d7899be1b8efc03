# ============================================================================
# Makefile : build, test and sign-off targets of Saumur-DCU
# ============================================================================

ROOT  := $(abspath $(dir $(firstword $(MAKEFILE_LIST))))
BUILD ?= build
CONFIG = signoff/dcu.toml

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
test: function model ci

# Bench, coverage and mutants on the RTL
function:
	signoff run $(CONFIG) --only lock,design,bench,coverage,mutants --out $(BUILD)/signoff/dcu.function

# Reference model
model:
	python3 model/test_model.py

