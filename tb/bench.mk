# ==============================================================================
# bench.mk : testbench runs under Verilator and the simulator
# ==============================================================================

ROOT          ?= $(abspath $(dir $(lastword $(MAKEFILE_LIST)))..)

# Product and its design file, dcu and design.json unless the Makefile sets them
BENCH_PRODUCT := $(or $(PRODUCT),dcu)
BENCH_DESIGN  := $(or $(DESIGN_FILE),design.json)
BENCH_OWN     := $(if $(filter dcu,$(BENCH_PRODUCT)),,$(patsubst dcu_%,%,$(BENCH_PRODUCT))/)
BENCH_DIR     := $(ROOT)/build/$(if $(BENCH_OWN),$(BENCH_PRODUCT)/)bench

BENCH_TOP     := dcu_tb
BENCH_SEEDS   := 1 2 3
BENCH_JSON     = python3 -c 'import json, sys; print(" ".join(json.load(open("$(ROOT)/$(BENCH_DESIGN)"))[sys.argv[1]]))'
BENCH_CLOCK   := $(shell python3 -c 'import json; print(json.load(open("$(ROOT)/$(BENCH_DESIGN)"))["clocks"][0]["period_ns"])' 2>/dev/null)
BENCH_PERIOD   = $(or $(BENCH_CLOCK),$(error tb/bench.mk: $(BENCH_DESIGN) gives no period_ns for the first clock))
BENCH_RTL     := $(addprefix $(ROOT)/,$(shell $(BENCH_JSON) files 2>/dev/null))

# Simulation models of each macro that the design names, then the kit cells
BENCH_MACRO_fakeram_256x64  := fakeram_256x64.v ICGx4_ASAP7_75t_L.v
BENCH_MACRO_fakeram7_128x64 := fakeram7_128x64.v ICGx4_ASAP7_75t_L.v
BENCH_MACROS  := $(shell $(BENCH_JSON) macros 2>/dev/null)
BENCH_MODELS  := $(addprefix $(ROOT)/sim/,$(foreach macro,$(BENCH_MACROS),$(or $(BENCH_MACRO_$(macro)),$(macro).v)) \
                                   ICGx1_ASAP7_75t_L.v AO222x2_ASAP7_75t_L.v INVx1_ASAP7_75t_L.v AND2x2_ASAP7_75t_L.v BUFx4_ASAP7_75t_L.v \
                                   TIEHIx1_ASAP7_75t_L.v TIELOx1_ASAP7_75t_L.v)
BENCH_SOURCES := $(BENCH_RTL) $(BENCH_MODELS) $(ROOT)/tb/dcu_tb.sv
BENCH_DEPENDS := $(BENCH_SOURCES) $(wildcard $(ROOT)/tb/*.svh)
BENCH_BINARY  := $(BENCH_DIR)/verilator/$(BENCH_TOP)
BENCH_LIST    := $(BENCH_DIR)/sources.f
BENCH_JOBS    ?= 8

# Runs of the design file, one a line, with commas in place of spaces
BENCH_RUNS     = python3 -c 'import json; print("\n".join(a.replace(" ", ",") for a in json.load(open("$(ROOT)/$(BENCH_DESIGN)"))["bench"]["plusargs"]))'

# A run passes when its last line is BENCH PASS.
define bench_loop
	@mkdir -p $(2); cd $(ROOT); failed=0; \
	for run in $$($(BENCH_RUNS)); do \
	  args=$$(echo $$run | tr , ' '); name=$$(echo $$run | tr -d +); \
	  $(1) $$args +period_ns=$(BENCH_PERIOD) > $(2)/$$name.log 2>&1; \
	  if grep -v '^- ' $(2)/$$name.log | tail -n 1 | grep -q '^BENCH PASS'; then echo "PASS $$name"; \
	  else echo "FAIL $$name: $$(grep -m 1 'BENCH FAIL' $(2)/$$name.log)"; failed=1; fi; \
	done; exit $$failed
endef

.PHONY: bench bench-sim bench-random-start bench-xcheck bench-bank-map bench-hold bench-extra bench-extra-sim

# ------------------------------------------------------------------------------
# Verilator, as the sign-off bench check builds it
# ------------------------------------------------------------------------------

$(BENCH_BINARY): $(BENCH_DEPENDS)
	@mkdir -p $(dir $@)
	verilator --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style \
	  --x-initial unique --x-assign unique --top-module $(BENCH_TOP) -I$(ROOT)/tb \
	  --Mdir $(dir $@)obj -o $@ -j $(BENCH_JOBS) $(BENCH_SOURCES) > $(dir $@)build.log 2>&1

bench: $(BENCH_BINARY)
	$(call bench_loop,$(BENCH_BINARY) +verilator+seed+1,$(BENCH_DIR)/verilator)

# ------------------------------------------------------------------------------
# Simulator: every run in four states, the reset run from random start
# states, and a short run that no control output is unknown after reset
# ------------------------------------------------------------------------------

$(BENCH_LIST): $(BENCH_DEPENDS)
	@mkdir -p $(dir $@)
	printf '%s\n' +incdir+$(ROOT)/tb $(BENCH_SOURCES) > $@

bench-sim: $(BENCH_LIST)
	$(call bench_loop,$(call bench_simulate,$(BENCH_LIST),$(BENCH_TOP),1,),$(BENCH_DIR)/sim)

bench-random-start: $(BENCH_LIST)
	@mkdir -p $(BENCH_DIR)/random_start; cd $(ROOT); failed=0; \
	for seed in $(BENCH_SEEDS); do \
	  $(call bench_simulate_random_start,$(BENCH_LIST),$(BENCH_TOP),$$seed,+test=resets +period_ns=$(BENCH_PERIOD)) \
	    > $(BENCH_DIR)/random_start/resets_$$seed.log 2>&1; \
	  if grep -v '^- ' $(BENCH_DIR)/random_start/resets_$$seed.log | tail -n 1 | grep -q '^BENCH PASS'; then echo "PASS resets, random start $$seed"; \
	  else echo "FAIL resets, random start $$seed"; failed=1; fi; \
	done; exit $$failed

bench-xcheck: $(BENCH_LIST)
	@mkdir -p $(BENCH_DIR)/xcheck; cd $(ROOT); \
	$(call bench_simulate,$(BENCH_LIST),$(BENCH_TOP),1,+test=xcheck +period_ns=$(BENCH_PERIOD)) \
	  > $(BENCH_DIR)/xcheck/xcheck.log 2>&1; \
	if grep -v '^- ' $(BENCH_DIR)/xcheck/xcheck.log | tail -n 1 | grep -q '^BENCH PASS'; then echo "PASS xcheck"; \
	else echo "FAIL xcheck: $$(grep -m 1 -e 'FAIL' $(BENCH_DIR)/xcheck/xcheck.log)"; exit 1; fi

# ------------------------------------------------------------------------------
# Macro rows of the bank map's worked example, in both simulators
# ------------------------------------------------------------------------------
# bank_map_tb wraps the testbench and reads the macros inside the design,
# which the sign-off bench itself must not do. The derivative has its own,
# in its own folder of tb/, which reads every half.

BANK_MAP_TOP     := bank_map_tb
BANK_MAP_DIR     := $(BENCH_DIR)/bank_map
BANK_MAP_BENCH   := $(ROOT)/tb/$(BENCH_OWN)bank_map_tb.sv
BANK_MAP_SOURCES := $(BENCH_SOURCES) $(BANK_MAP_BENCH)
BANK_MAP_BINARY  := $(BANK_MAP_DIR)/verilator/$(BANK_MAP_TOP)
BANK_MAP_LIST    := $(BANK_MAP_DIR)/sources.f
BANK_MAP_ARGS    := +test=bank_map +period_ns=$(BENCH_PERIOD)

$(BANK_MAP_BINARY): $(BENCH_DEPENDS) $(BANK_MAP_BENCH)
	@mkdir -p $(dir $@)
	verilator --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style \
	  --x-initial unique --x-assign unique --top-module $(BANK_MAP_TOP) -I$(ROOT)/tb \
	  --Mdir $(dir $@)obj -o $@ -j $(BENCH_JOBS) $(BANK_MAP_SOURCES) > $(dir $@)build.log 2>&1

$(BANK_MAP_LIST): $(BENCH_DEPENDS) $(BANK_MAP_BENCH)
	@mkdir -p $(dir $@)
	printf '%s\n' +incdir+$(ROOT)/tb $(BANK_MAP_SOURCES) > $@

bench-bank-map: $(BANK_MAP_BINARY) $(BANK_MAP_LIST)
	@cd $(ROOT); failed=0; \
	$(BANK_MAP_BINARY) +verilator+seed+1 $(BANK_MAP_ARGS) > $(BANK_MAP_DIR)/verilator.log 2>&1; \
	$(call bench_simulate,$(BANK_MAP_LIST),$(BANK_MAP_TOP),1,$(BANK_MAP_ARGS)) > $(BANK_MAP_DIR)/sim.log 2>&1; \
	for simulator in verilator sim; do \
	  log=$(BANK_MAP_DIR)/$$simulator.log; \
	  if grep -q '^BENCH PASS' $$log && grep -v '^- ' $$log | tail -n 1 | grep -q '^BANKMAP PASS'; then \
	    echo "PASS  bank_map $$simulator: $$(sed -n 's/^BANKMAP PASS: //p' $$log)"; \
	  else \
	    echo "FAIL  bank_map $$simulator: $$(grep -m 1 -e '^BENCH FAIL' -e '^BANKMAP FAIL' $$log)"; failed=1; \
	  fi; \
	done; exit $$failed

# ------------------------------------------------------------------------------
# Output port across a core reset and with pix_out_ready unknown, in four states
# ------------------------------------------------------------------------------

HOLD_TOP     := dcu_hold_tb
HOLD_DIR     := $(BENCH_DIR)/hold
HOLD_SOURCES := $(BENCH_RTL) $(BENCH_MODELS) $(ROOT)/tb/dcu_hold_tb.sv
HOLD_LIST    := $(HOLD_DIR)/sources.f

$(HOLD_LIST): $(HOLD_SOURCES)
	@mkdir -p $(dir $@)
	printf '%s\n' $(HOLD_SOURCES) > $@

bench-hold: $(HOLD_LIST)
	@cd $(ROOT); failed=0; \
	$(call bench_simulate,$(HOLD_LIST),$(HOLD_TOP),1,+period_ns=$(BENCH_PERIOD)) > $(HOLD_DIR)/hold.log 2>&1; \
	$(call bench_simulate,$(HOLD_LIST),$(HOLD_TOP),1,+case=xready +period_ns=$(BENCH_PERIOD)) > $(HOLD_DIR)/hold_xready.log 2>&1; \
	for run in hold hold_xready; do \
	  name=$$(echo $$run | tr _ ' '); \
	  if grep -v '^- ' $(HOLD_DIR)/$$run.log | tail -n 1 | grep -q '^BENCH PASS'; then echo "PASS $$name"; \
	  else echo "FAIL $$name: $$(grep -m 1 -e 'FAIL' $(HOLD_DIR)/$$run.log || tail -n 1 $(HOLD_DIR)/$$run.log)"; failed=1; fi; \
	done; exit $$failed

# ------------------------------------------------------------------------------
# Benches beside the testbench, as the sign-off configuration lists them
# ------------------------------------------------------------------------------
# Each [[extra_bench]] is built once under Verilator and run with each of its
# plusargs, the clock period added last as the sign-off bench check does.

EXTRA_CONFIG := $(ROOT)/signoff/$(BENCH_PRODUCT).toml
EXTRA_DIR    := $(BENCH_DIR)/extra
EXTRA_READ    = python3 -c 'import sys, tomllib; benches = tomllib.load(open("$(EXTRA_CONFIG)", "rb")).get("extra_bench", []); \
                  print(" ".join(b["top"] for b in benches) if sys.argv[1] == "top" else \
                        " ".join(a.replace(" ", ",") for b in benches if b["top"] == sys.argv[2] for a in b[sys.argv[1]]))'
EXTRA_TOPS   := $(shell $(EXTRA_READ) top 2>/dev/null)

define extra_bench_build
EXTRA_SOURCES_$(1) := $(BENCH_RTL) $(BENCH_MODELS) $(addprefix $(ROOT)/,$(shell $(EXTRA_READ) files $(1)))

$(EXTRA_DIR)/$(1)/$(1): $$(EXTRA_SOURCES_$(1)) $(wildcard $(ROOT)/tb/*.svh)
	@mkdir -p $$(dir $$@)
	verilator --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style \
	  --x-initial unique --x-assign unique --top-module $(1) -I$(ROOT)/tb \
	  --Mdir $$(dir $$@)obj -o $$@ -j $(BENCH_JOBS) $$(EXTRA_SOURCES_$(1)) > $$(dir $$@)build.log 2>&1
endef

$(foreach top,$(EXTRA_TOPS),$(eval $(call extra_bench_build,$(top))))

bench-extra: $(foreach top,$(EXTRA_TOPS),$(EXTRA_DIR)/$(top)/$(top))
	@cd $(ROOT); failed=0; \
	for top in $(EXTRA_TOPS); do \
	  for run in $$($(EXTRA_READ) plusargs $$top); do \
	    args=$$(echo $$run | tr , ' '); name=$$top,$$(echo $$run | tr -d +); \
	    $(EXTRA_DIR)/$$top/$$top +verilator+seed+1 $$args +period_ns=$(BENCH_PERIOD) > $(EXTRA_DIR)/$$top/$$name.log 2>&1; \
	    if grep -v '^- ' $(EXTRA_DIR)/$$top/$$name.log | tail -n 1 | grep -q '^BENCH PASS'; then echo "PASS $$name"; \
	    else echo "FAIL $$name: $$(grep -m 1 'BENCH FAIL' $(EXTRA_DIR)/$$top/$$name.log)"; failed=1; fi; \
	  done; \
	done; exit $$failed

# The same runs in the simulator, in four states
define extra_bench_list
$(EXTRA_DIR)/$(1)/sources.f: $$(EXTRA_SOURCES_$(1)) $(wildcard $(ROOT)/tb/*.svh)
	@mkdir -p $$(dir $$@)
	printf '%s\n' +incdir+$(ROOT)/tb $$(EXTRA_SOURCES_$(1)) > $$@
endef

$(foreach top,$(EXTRA_TOPS),$(eval $(call extra_bench_list,$(top))))

bench-extra-sim: $(foreach top,$(EXTRA_TOPS),$(EXTRA_DIR)/$(top)/sources.f)
	@cd $(ROOT); failed=0; \
	for top in $(EXTRA_TOPS); do \
	  mkdir -p $(EXTRA_DIR)/$$top/sim; \
	  for run in $$($(EXTRA_READ) plusargs $$top); do \
	    args=$$(echo $$run | tr , ' '); name=$$top,$$(echo $$run | tr -d +); \
	    $(call bench_simulate,$(EXTRA_DIR)/$$top/sources.f,$$top,1,$$args +period_ns=$(BENCH_PERIOD)) \
	      > $(EXTRA_DIR)/$$top/sim/$$name.log 2>&1; \
	    if grep -v '^- ' $(EXTRA_DIR)/$$top/sim/$$name.log | tail -n 1 | grep -q '^BENCH PASS'; then echo "PASS $$name"; \
	    else echo "FAIL $$name: $$(grep -m 1 'BENCH FAIL' $(EXTRA_DIR)/$$top/sim/$$name.log)"; failed=1; fi; \
	  done; \
	done; exit $$failed
