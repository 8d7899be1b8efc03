# ==============================================================================
# eco.mk : functional ECO on the routed layout
# ==============================================================================
# The released sources stay as they are. A change is a set of patches in
# eco/, applied to a copy in build/dcu_eco/source, which is synthesized on
# its own and then built into the routed database by a scripted stage. Its
# sign-off configuration is signoff/dcu_eco.toml, written for the change with
# a [frozen] table that starts from the released layout. With eco/ empty,
# none of these targets is part of make test, make signoff or make handoff.

ECO_BUILD      := $(BUILD_DIR)/dcu_eco
ECO_SOURCE     := $(ECO_BUILD)/source
ECO_PATCHES    := $(sort $(wildcard $(ROOT)/eco/*.patch))
ECO_COPIED     := rtl tb model doc tests sim design.json
ECO_CONFIG     := signoff/dcu_eco.toml

.PHONY: eco-source eco-synth eco-model

# ------------------------------------------------------------------------------
# Patched copy
# ------------------------------------------------------------------------------
# The copy can be built and tested as a project of its own. Its design.json
# for the sign-off command, which runs from the project's root, stands beside
# it with every path from there.
$(ECO_BUILD)/stamps/source.hash: FORCE
	$(call hash_inputs,$@,$(ECO_PATCHES) $(shell cd $(ROOT) && git ls-files $(ECO_COPIED) 2>/dev/null || find $(ECO_COPIED) -type f))

$(ECO_BUILD)/design.json: $(ECO_BUILD)/stamps/source.hash
	rm -rf $(ECO_SOURCE)
	mkdir -p $(ECO_SOURCE)
	cd $(ROOT) && cp -r $(ECO_COPIED) $(ECO_SOURCE)/
	for patch in $(ECO_PATCHES); do \
	  patch -p1 --forward --no-backup-if-mismatch -s -d $(ECO_SOURCE) < $$patch || exit 1; \
	done
	python3 $(ROOT)/flow/eco_design.py $(ROOT) $(ECO_SOURCE) $@

eco-source: $(ECO_BUILD)/design.json

eco-model: eco-source
	python3 $(ECO_SOURCE)/model/test_model.py

# ------------------------------------------------------------------------------
# Synthesis of the patched RTL, with the released recipe
# ------------------------------------------------------------------------------
ECO_RTL = $(addprefix $(ROOT)/,$(shell python3 -c 'import json; print(" ".join(json.load(open("$(ECO_BUILD)/design.json"))["files"]))' 2>/dev/null))

eco-synth: eco-source
	$(MAKE) --no-print-directory -C $(ROOT) BUILD_NAME=dcu_eco RTL_FILES="$(ECO_RTL)" synth

# ------------------------------------------------------------------------------
# Patch of the routed layout
# ------------------------------------------------------------------------------
# The patch is derived from the two synthesized netlists and the released
# final netlist, and applied by a layout script that saves its result as
# 6_1_fill of the ECO's own flow folder. Finishing and the GDS then run as
# for the released layout.
ifneq ($(BUILD_NAME),dcu_eco)
ECO_FLOW_WORK := $(ECO_BUILD)/flow
ECO_RESULTS   := $(ECO_FLOW_WORK)/results/asap7/dcu/base
ECO_REPORTS   := $(ECO_FLOW_WORK)/reports/asap7/dcu/base
ECO_LOGS      := $(ECO_FLOW_WORK)/logs/asap7/dcu/base
ECO_PATCH_DIR := $(ECO_BUILD)/patch
ECO_FINAL     := $(ECO_RESULTS)/6_final
ECO_LIBERTY    = $(filter-out %fakeram_256x64.lib,$(SYNTH_LIBS))
ECO_LAYOUT     = $(LAYOUT_FLOW) DESIGN_CONFIG=$(ROOT)/flow/config.mk WORK_HOME=$(ECO_FLOW_WORK) \
  DCU_ROOT=$(ROOT) DCU_SYNTH_DIR=$(ECO_BUILD)/synth PLATFORM_DIR=$(PLATFORM_HOME)

.PHONY: eco-patch eco-layout

$(ECO_BUILD)/stamps/patch.hash: FORCE $(FINAL).gds eco-synth
	$(call hash_inputs,$@,$(FINAL).v $(FINAL).def $(SYNTH_DIR)/dcu.v $(ECO_BUILD)/synth/dcu.v \
	  $(FLOW_REPORTS)/scan_chains.tsv $(ROOT)/flow/eco_patch.py $(ROOT)/flow/eco_netlist.py)

$(ECO_PATCH_DIR)/patch.tcl: $(ECO_BUILD)/stamps/patch.hash
	rm -rf $(ECO_PATCH_DIR)
	python3 $(ROOT)/flow/eco_patch.py $(ECO_PATCH_DIR) $(SYNTH_DIR)/dcu.v $(ECO_BUILD)/synth/dcu.v \
	  $(FINAL).v $(FINAL).def $(FLOW_REPORTS)/scan_chains.tsv $(ECO_LIBERTY) > $(ECO_BUILD)/patch.log 2>&1 \
	  || { tail -n 5 $(ECO_BUILD)/patch.log; exit 1; }
	grep -E 'changed endpoint|registers rewired' $(ECO_PATCH_DIR)/patch.txt

eco-patch: $(ECO_PATCH_DIR)/patch.tcl

$(ECO_BUILD)/stamps/layout.hash: FORCE $(ECO_PATCH_DIR)/patch.tcl
	$(call settings,$(ECO_BUILD)/stamps/layout.settings,Netlist Routing Finishing)
	$(call hash_inputs,$@,$(ECO_BUILD)/stamps/patch.hash $(ECO_PATCH_DIR)/patch.tcl $(ROOT)/flow/eco_apply.tcl \
	  $(ECO_BUILD)/stamps/layout.settings $(FINAL_HOOKS))

$(ECO_FINAL).gds: $(ECO_BUILD)/stamps/layout.hash
	rm -rf $(ECO_FLOW_WORK)
	mkdir -p $(ECO_RESULTS) $(ECO_REPORTS)
	cp $(FINAL).odb $(ECO_RESULTS)/5_9_eco_start.odb
	cp $(FINAL).sdc $(ECO_RESULTS)/5_9_eco_start.sdc
	cp $(ECO_PATCH_DIR)/scan_chains.tsv $(ECO_REPORTS)/scan_chains.tsv
	$(ECO_LAYOUT) run RUN_SCRIPT=$(ROOT)/flow/eco_apply.tcl RUN_LOG_NAME_STEM=5_9_eco ECO_PATCH=$(ECO_PATCH_DIR)/patch.tcl
	grep '^eco:' $(ECO_LOGS)/5_9_eco.log
	cp $(FINAL).sdc $(ECO_RESULTS)/6_1_fill.sdc
	cp $(FINAL).sdc $(ECO_RESULTS)/6_final.sdc
	$(ECO_LAYOUT) do-6_report
	$(ECO_LAYOUT) do-gds
	$(ROOT)/scripts/check_no_256x128.sh $(ECO_FINAL).v

eco-layout: $(ECO_FINAL).gds

# ------------------------------------------------------------------------------
# Sign-off of the ECO layout
# ------------------------------------------------------------------------------
# The command with configuration dcu_eco, then the project's own checks on
# the ECO layout and the patched copy: its testbench and the copy's netlist
# tests run with the copy as their root.
ECO_CHECKS := eco-vt-mix eco-no-256x128 eco-floorplan-final eco-clock-tree eco-bench-xcheck eco-bench-bank-map \
              eco-scan-shift eco-xcheck-netlist
ECO_WORK   := $(ECO_BUILD)/checks

.PHONY: signoff-eco $(ECO_CHECKS)

eco-vt-mix:
	tclsh $(ROOT)/scripts/check_vt_mix.tcl $(ECO_FINAL).v

eco-no-256x128:
	$(ROOT)/scripts/check_no_256x128.sh $(ECO_BUILD)/synth/dcu.v $(ECO_FINAL).v

eco-floorplan-final:
	cp $(FLOW_RESULTS)/2_1_floorplan.sdc $(ECO_RESULTS)/2_1_floorplan.sdc
	$(ECO_LAYOUT) run RUN_SCRIPT=$(ROOT)/scripts/check_floorplan.tcl RUN_LOG_NAME_STEM=check_final \
	  STAGE=6_final; $(ROOT)/scripts/own_check.sh floorplan $$? $(ECO_LOGS)/check_final.log

eco-clock-tree:
	$(ECO_LAYOUT) run RUN_SCRIPT=$(ROOT)/scripts/check_clock_tree.tcl RUN_LOG_NAME_STEM=check_clock_tree

eco-bench-xcheck eco-bench-bank-map: eco-source
	$(MAKE) --no-print-directory -C $(ROOT) ROOT=$(ECO_SOURCE) $(patsubst eco-%,%,$@)

eco-scan-shift eco-xcheck-netlist: eco-source
	$(MAKE) --no-print-directory -C $(ROOT) GATE_HOME=$(ECO_SOURCE) GATE_NETLIST=$(ECO_FINAL).v \
	  SCAN_CHAINS=$(ECO_REPORTS)/scan_chains.tsv GATE_WORK=$(ECO_WORK)/netlist_sim $(patsubst eco-%,%,$@)

signoff-eco: $(ECO_FINAL).gds eco-source
	cd $(ROOT); failed=""; open=""; \
	signoff run $(ECO_CONFIG) $(SIGNOFF_ARGS) || failed="$$failed signoff"; \
	mkdir -p $(ECO_WORK); \
	for check in $(ECO_CHECKS); do \
	  $(MAKE) --no-print-directory -C $(ROOT) $$check > $(ECO_WORK)/$$check.log 2>&1 || failed="$$failed $$check"; \
	  grep -E '^(PASS|FAIL|OPEN)' $(ECO_WORK)/$$check.log; \
	  grep -q '^OPEN' $(ECO_WORK)/$$check.log && open="$$open $$check"; \
	done; \
	if [ -n "$$failed" ]; then echo "signoff-eco: failed:$$failed"; exit 1; fi; \
	if [ -n "$$open" ]; then echo "signoff-eco: the command passed, own checks open:$$open (signoff/pending)"; exit 0; fi; \
	echo "signoff-eco: the command and every own check passed"

endif
