# ==============================================================================
# sim.mk : simulator command lines of the testbench runs
# ==============================================================================

POPPY ?= poppy

# $(call bench_simulate,FILE_LIST,TOP,SEED,PLUSARGS): four-state run
bench_simulate = $(POPPY) sim -f $(1) --top $(2) --seed $(3) --timescale 1ns/1ps $(4)

# $(call bench_simulate_random_start,FILE_LIST,TOP,SEED,PLUSARGS): the design
# under test starts in two states from a random value in every register.
bench_simulate_random_start = $(POPPY) sim -f $(1) --top $(2) --seed $(3) --timescale 1ns/1ps \
  --two-state=random:$(3) --two-state-module dcu $(4)

# $(call netlist_simulate,FILE_LIST,TOP,SEED,PLUSARGS): a gate netlist from
# unknown values, with zero-delay cell models and at most four threads
netlist_simulate = $(POPPY) sim -f $(1) --top $(2) --seed $(3) --timescale 1ns/1ps -nospecify \
  --threads 4 --build-threads 4 $(4)
