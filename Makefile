# ============================================================================
# Makefile : build, test and sign-off targets of Saumur-DCU
# ============================================================================

BUILD ?= build
CONFIG = signoff/dcu.toml

.PHONY: all ci model

all: ci

-include tools/tools.mk
-include tools/sim.mk
-include flow/flow.mk
-include tb/bench.mk

# Reference model
model:
	python3 model/test_model.py
