# ==============================================================================
# formal.mk : equivalence proofs of the mutants and the output queue
# ==============================================================================

ROOT          ?= $(abspath $(dir $(lastword $(MAKEFILE_LIST)))..)
FORMAL_DIR    := $(abspath $(or $(BUILD),$(ROOT)/build))/formal
MUTANT_BIT    ?= 0
QUEUE_RELEASE ?= 37f37d9
GATE_MUTANT   ?= ena-stuck-1

.PHONY: proofs proof-mutant proof-queue proof-gate

proofs: proof-mutant proof-queue proof-gate

# $(call prove,NAME): runs formal/NAME.sby in its staged folder; only a
# proof passes, and a failed, undecided or timed-out one fails the target
define prove
	cd $(FORMAL_DIR)/$(1) && sby -f $(1).sby > sby.log 2>&1; status=$$?; \
	grep -E 'summary: (Elapsed clock|engine_|successful|  failed)|DONE' sby.log; \
	if [ $$status -eq 0 ]; then echo "PASS  $(1)"; \
	else echo "FAIL  $(1): sby exit $$status, see $(FORMAL_DIR)/$(1)/sby.log"; exit 1; fi
endef

# ------------------------------------------------------------------------------
# Surviving mutant of the log-amplitude product
# ------------------------------------------------------------------------------
# MUTANT_BIT=0 is the mutant that sign-off reports. MUTANT_BIT=3 moves the
# window position, so the proof must fail on it.
proof-mutant:
	rm -rf $(FORMAL_DIR)/proof_mutant
	mkdir -p $(FORMAL_DIR)/proof_mutant
	cp $(addprefix $(ROOT)/rtl/,dcu_pkg.sv dcu_frontend.sv dcu_clock_gate.sv) $(ROOT)/sim/ICGx1_ASAP7_75t_L.v \
	  $(ROOT)/formal/frontend_miter.sv $(ROOT)/formal/proof_mutant.sby $(FORMAL_DIR)/proof_mutant
	python3 $(ROOT)/formal/mutant.py --bit $(MUTANT_BIT) $(ROOT)/rtl/dcu_frontend.sv \
	  $(FORMAL_DIR)/proof_mutant/dcu_frontend_mutant.sv
	$(call prove,proof_mutant)

# ------------------------------------------------------------------------------
# Output queue of 2.0 against that of release 1.1
# ------------------------------------------------------------------------------
proof-queue:
	rm -rf $(FORMAL_DIR)/proof_queue
	mkdir -p $(FORMAL_DIR)/proof_queue
	cp $(addprefix $(ROOT)/rtl/,dcu_pkg.sv dcu_out_fifo.sv dcu_port_select.sv dcu_clock_gate.sv) \
	  $(addprefix $(ROOT)/sim/,ICGx1_ASAP7_75t_L.v AND2x2_ASAP7_75t_L.v AO222x2_ASAP7_75t_L.v BUFx4_ASAP7_75t_L.v INVx1_ASAP7_75t_L.v) \
	  $(ROOT)/formal/queue_miter.sv $(ROOT)/formal/proof_queue.sby $(FORMAL_DIR)/proof_queue
	git -C $(ROOT) show $(QUEUE_RELEASE):rtl/dcu_out_fifo.sv > $(FORMAL_DIR)/proof_queue/released.sv
	sed 's/^module dcu_out_fifo (/module dcu_out_fifo_1_1 (/' $(FORMAL_DIR)/proof_queue/released.sv \
	  > $(FORMAL_DIR)/proof_queue/dcu_out_fifo_1_1.sv
	grep -q '^module dcu_out_fifo_1_1 (' $(FORMAL_DIR)/proof_queue/dcu_out_fifo_1_1.sv || \
	  { echo "FAIL  proof_queue: no module dcu_out_fifo in $(QUEUE_RELEASE):rtl/dcu_out_fifo.sv"; exit 1; }
	$(call prove,proof_queue)

# ------------------------------------------------------------------------------
# Surviving mutant of the macro clock gate
# ------------------------------------------------------------------------------
# GATE_MUTANT=ena-stuck-1 is the mutant that sign-off reports. ena-stuck-0
# and ce-stuck-1 are real faults, so the proof must fail on them.
proof-gate:
	rm -rf $(FORMAL_DIR)/proof_gate
	mkdir -p $(FORMAL_DIR)/proof_gate
	cp $(addprefix $(ROOT)/rtl/,dcu_sram_256x64.sv dcu_sram_clock_gate.sv) \
	  $(addprefix $(ROOT)/sim/,ICGx4_ASAP7_75t_L.v fakeram_256x64.v) \
	  $(ROOT)/formal/gate_miter.sv $(ROOT)/formal/proof_gate.sby $(FORMAL_DIR)/proof_gate
	python3 $(ROOT)/formal/gate_mutant.py --fault $(GATE_MUTANT) $(ROOT)/rtl/dcu_sram_clock_gate.sv \
	  $(ROOT)/rtl/dcu_sram_256x64.sv $(FORMAL_DIR)/proof_gate/dcu_sram_256x64_mutant.sv
	$(call prove,proof_gate)
