# ==============================================================================
# eco.mk : functional ECO on the routed layout
# ==============================================================================
# The released sources stay as they are. A change is a set of patches in
# eco/, applied to a copy in build/dcu_eco/source, which is synthesized on
# its own and then built into the routed database by a scripted stage. Its
# sign-off configuration is signoff/dcu_eco.toml, written for the change
# with a [frozen] table that starts from the released layout. With eco/
# empty, none of these targets is part of make test, make signoff or make
# handoff; with patches there, make test runs the copy's function checks.

ECO_BUILD      := $(BUILD_DIR)/dcu_eco
ECO_SOURCE     := $(ECO_BUILD)/source
ECO_PATCHES    := $(sort $(wildcard $(ROOT)/eco/*.patch))
ECO_COPIED     := rtl tb model doc tests sim design.json flow/spare_rule.tcl
ECO_CONFIG     := signoff/dcu_eco.toml
ECO_ENDPOINTS  := $(wildcard $(ROOT)/eco/endpoints.txt)

.PHONY: eco-source eco-synth eco-model eco-function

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
	cd $(ROOT) && cp -r --parents $(ECO_COPIED) $(ECO_SOURCE)/
	for patch in $(ECO_PATCHES); do \
	  patch -p1 --forward --no-backup-if-mismatch -s -d $(ECO_SOURCE) < $$patch || exit 1; \
	done
	python3 $(ROOT)/flow/eco_design.py $(ROOT) $(ECO_SOURCE) $@

eco-source: $(ECO_BUILD)/design.json

eco-model: eco-source
	python3 $(ECO_SOURCE)/model/test_model.py

# Bench, coverage and mutants on the patched RTL, a part of make test
eco-function: eco-source
	cd $(ROOT) && signoff run $(ECO_CONFIG) --only lock,design,bench,coverage,mutants --out $(BUILD_DIR)/signoff/dcu_eco.function

# ------------------------------------------------------------------------------
# Synthesis of the patched RTL, with the released recipe
# ------------------------------------------------------------------------------
ECO_RTL = $(addprefix $(ROOT)/,$(shell python3 -c 'import json; print(" ".join(json.load(open("$(ECO_BUILD)/design.json"))["files"]))' 2>/dev/null))

eco-synth: eco-source
	$(MAKE) --no-print-directory -C $(ROOT) BUILD_NAME=dcu_eco RTL_FILES="$(ECO_RTL)" synth

# ------------------------------------------------------------------------------
# Patch onto the spare cells of the routed layout
# ------------------------------------------------------------------------------
# The patch is derived from the two synthesized netlists, the released final
# netlist and the clock leaves with their arrivals, and applied by a layout
# script on the released database. Only the touched nets are routed, on M2
# to M4 with every other wire held, and the result is saved as 6_1_fill of
# the ECO's own flow folder. Finishing and the GDS then run as for the
# released layout.
ifneq ($(BUILD_NAME),dcu_eco)
ECO_FLOW_WORK := $(ECO_BUILD)/flow
ECO_RESULTS   := $(ECO_FLOW_WORK)/results/asap7/dcu/base
ECO_REPORTS   := $(ECO_FLOW_WORK)/reports/asap7/dcu/base
ECO_LOGS      := $(ECO_FLOW_WORK)/logs/asap7/dcu/base
ECO_PATCH_DIR := $(ECO_BUILD)/patch
ECO_STAGE     := $(ECO_BUILD)/stage
ECO_FINAL     := $(ECO_RESULTS)/6_final
ECO_LEAVES    := $(ECO_BUILD)/leaves.tsv
ECO_LIBERTY    = $(filter-out %fakeram_256x64.lib,$(SYNTH_LIBS))
ECO_LEFS       = $(addprefix $(PLATFORM_HOME)/lef/,asap7_tech_1x_201209.lef asap7sc7p5t_28_L_1x_220121a.lef \
                   asap7sc7p5t_28_SL_1x_220121a.lef fakeram_256x64.lef)
ECO_LAYOUT     = $(LAYOUT_FLOW) DESIGN_CONFIG=$(ROOT)/flow/config.mk WORK_HOME=$(ECO_FLOW_WORK) \
  DCU_ROOT=$(ROOT) DCU_SYNTH_DIR=$(ECO_BUILD)/synth PLATFORM_DIR=$(PLATFORM_HOME)

.PHONY: eco-leaves eco-patch eco-layout

# Clock leaves of the released layout, with their arrivals at both corners
$(ECO_BUILD)/stamps/leaves.hash: FORCE $(FINAL).gds
	$(call hash_inputs,$@,$(FINAL).odb $(FINAL).spef $(ROOT)/flow/eco_leaves.tcl $(ROOT)/constraints/dcu_func.sdc)

$(ECO_LEAVES): $(ECO_BUILD)/stamps/leaves.hash
	$(LAYOUT) run RUN_SCRIPT=$(ROOT)/flow/eco_leaves.tcl RUN_LOG_NAME_STEM=eco_leaves ECO_LEAVES=$@
	grep '^eco_leaves:' $(FLOW_LOGS)/eco_leaves.log

eco-leaves: $(ECO_LEAVES)

$(ECO_BUILD)/stamps/patch.hash: FORCE $(FINAL).gds eco-synth $(ECO_LEAVES)
	$(call hash_inputs,$@,$(FINAL).v $(FINAL).def $(SYNTH_DIR)/dcu.v $(ECO_BUILD)/synth/dcu.v $(ECO_LEAVES) \
	  $(FLOW_REPORTS)/scan_chains.tsv $(ROOT)/flow/eco_patch.py $(ROOT)/flow/eco_netlist.py $(ECO_ENDPOINTS))

$(ECO_PATCH_DIR)/patch.tcl: $(ECO_BUILD)/stamps/patch.hash
	rm -rf $(ECO_PATCH_DIR)
	python3 $(ROOT)/flow/eco_patch.py $(if $(ECO_ENDPOINTS),--endpoints $(ECO_ENDPOINTS)) $(ECO_PATCH_DIR) $(SYNTH_DIR)/dcu.v $(ECO_BUILD)/synth/dcu.v \
	  $(FINAL).v $(FINAL).def $(FLOW_REPORTS)/scan_chains.tsv $(ECO_LEAVES) $(ECO_LIBERTY) > $(ECO_BUILD)/patch.log 2>&1 \
	  || { tail -n 5 $(ECO_BUILD)/patch.log; exit 1; }
	grep -E 'changed endpoint|endpoints rewired|register .* on spare|spares left' $(ECO_PATCH_DIR)/patch.txt

eco-patch: $(ECO_PATCH_DIR)/patch.tcl

# $(call eco_route,IN,NETS,TAPS,OUT): one routing session on a DEF, spliced
eco_route = ECO_DEF_IN=$(1) ECO_NETS=$(2) ECO_TAPS=$(3) ECO_DEF_OUT=$(4).routed.def ECO_REPORT=$(4).drc.rpt \
  ECO_LEFS="$(ECO_LEFS)" $(LAYOUT_SHELL) $(ROOT)/flow/eco_route.tcl > $(4).log 2>&1 \
  || { tail -n 20 $(4).log; exit 1; }; grep '^eco_route:' $(4).log; \
  python3 $(ROOT)/flow/eco_splice.py --lef $(TECH_LEF) $(if $(3),--taps $(3)) $(1) $(4).routed.def $(2) $(4).def \
  || exit 1

$(ECO_BUILD)/stamps/layout.hash: FORCE $(ECO_PATCH_DIR)/patch.tcl
	$(call settings,$(ECO_BUILD)/stamps/layout.settings,Netlist Routing Finishing)
	$(call hash_inputs,$@,$(ECO_BUILD)/stamps/patch.hash $(ECO_PATCH_DIR)/patch.tcl $(ROOT)/flow/eco_apply.tcl \
	  $(ROOT)/flow/eco_route.tcl $(ROOT)/flow/eco_splice.py $(ROOT)/flow/eco_import.tcl $(ROOT)/flow/eco_hold.tcl \
	  $(ROOT)/flow/eco.mk $(ROOT)/constraints/dcu_func.sdc $(ROOT)/constraints/dcu_shift.sdc \
	  $(ECO_BUILD)/stamps/layout.settings $(FINAL_HOOKS))

# A pass applies the patch and the hold buffers found so far, routes, and
# finishes. Nets wired on M1 to M4 alone are routed again in one session;
# each net wired above M4 keeps its wiring and gets its branches in a
# session of its own, since its own wiring is out of that session. Hold is
# then read in both modes, and a pass that adds buffers is followed by
# another, three at most.
ECO_PASSES := 1 2 3

$(ECO_FINAL).gds: $(ECO_BUILD)/stamps/layout.hash
	rm -rf $(ECO_FLOW_WORK) $(ECO_STAGE)
	mkdir -p $(ECO_RESULTS) $(ECO_REPORTS) $(ECO_STAGE)
	cp $(ECO_PATCH_DIR)/scan_chains.tsv $(ECO_REPORTS)/scan_chains.tsv
	: > $(ECO_STAGE)/none.txt
	printf '# generated by flow/eco_hold.tcl; spare buffers for hold on the new paths\n' > $(ECO_STAGE)/hold.tcl
	for pass in $(ECO_PASSES); do \
	  echo "eco: pass $$pass"; \
	  rm -f $(ECO_RESULTS)/6_* $(ECO_RESULTS)/5_9_*; \
	  cp $(FINAL).odb $(ECO_RESULTS)/5_9_eco_start.odb; \
	  cp $(FINAL).sdc $(ECO_RESULTS)/5_9_eco_start.sdc; \
	  $(ECO_LAYOUT) run RUN_SCRIPT=$(ROOT)/flow/eco_apply.tcl RUN_LOG_NAME_STEM=5_9_eco \
	    ECO_PATCH=$(ECO_PATCH_DIR)/patch.tcl ECO_HOLD=$(ECO_STAGE)/hold.tcl ECO_OUT=$(ECO_STAGE) || exit 1; \
	  grep '^eco:' $(ECO_LOGS)/5_9_eco.log; \
	  awk -F'\t' '$$1 == "route" {print $$2}' $(ECO_STAGE)/eco_nets.tsv > $(ECO_STAGE)/route.txt; \
	  awk -F'\t' '$$1 == "tap" {print $$2}' $(ECO_STAGE)/eco_nets.tsv | sort -u > $(ECO_STAGE)/tapped.txt; \
	  $(call eco_route,$(ECO_STAGE)/eco_patched.def,$(ECO_STAGE)/route.txt,,$(ECO_STAGE)/step_0); \
	  previous=$(ECO_STAGE)/step_0; index=0; \
	  while read -r net; do index=$$((index + 1)); \
	    awk -F'\t' -v net="$$net" '$$1 == "tap" && $$2 == net {print $$2 "\t" $$3 "\t" $$4}' \
	      $(ECO_STAGE)/eco_nets.tsv > $(ECO_STAGE)/tap_$$index.tsv; \
	    $(call eco_route,$$previous.def,$(ECO_STAGE)/none.txt,$(ECO_STAGE)/tap_$$index.tsv,$(ECO_STAGE)/step_$$index); \
	    previous=$(ECO_STAGE)/step_$$index; \
	  done < $(ECO_STAGE)/tapped.txt; \
	  cp $$previous.def $(ECO_STAGE)/eco_routed.def; \
	  $(ECO_LAYOUT) run RUN_SCRIPT=$(ROOT)/flow/eco_import.tcl RUN_LOG_NAME_STEM=5_9_import \
	    ECO_DEF=$(ECO_STAGE)/eco_routed.def ECO_LEFS="$(ECO_LEFS)" ECO_DONT_TOUCH=$(ECO_STAGE)/dont_touch.txt || exit 1; \
	  cp $(FINAL).sdc $(ECO_RESULTS)/6_1_fill.sdc; \
	  cp $(FINAL).sdc $(ECO_RESULTS)/6_final.sdc; \
	  $(ECO_LAYOUT) do-6_report || exit 1; \
	  cp $(ECO_STAGE)/hold.tcl $(ECO_STAGE)/hold_$$pass.tcl; \
	  for mode in func shift; do \
	    $(ECO_LAYOUT) run RUN_SCRIPT=$(ROOT)/flow/eco_hold.tcl RUN_LOG_NAME_STEM=eco_hold_$$mode \
	      ECO_MODE_SDC=$(ROOT)/constraints/dcu_$$mode.sdc ECO_TAKEN=$(ECO_STAGE)/taken.txt \
	      ECO_BUDGET=$(ECO_PATCH_DIR)/hold_budget.tsv ECO_HOLD=$(ECO_STAGE)/hold.tcl \
	      ECO_HOLD_BEFORE=$(ECO_STAGE)/hold_$$pass.tcl ECO_ENDPOINTS=$(ECO_STAGE)/endpoints.txt \
	      ECO_NETS=$(ECO_STAGE)/eco_nets.tsv ECO_RECORD=$(ECO_PATCH_DIR)/taken_spares.tsv \
	      ECO_RECORD_OUT=$(ECO_BUILD)/taken_spares.tsv || exit 1; \
	    grep '^eco_hold:' $(ECO_LOGS)/eco_hold_$$mode.log; \
	  done; \
	  if cmp -s $(ECO_STAGE)/hold.tcl $(ECO_STAGE)/hold_$$pass.tcl; then break; fi; \
	  if [ $$pass = $(lastword $(ECO_PASSES)) ]; then echo "eco: hold still short after pass $$pass"; exit 1; fi; \
	done
	grep -v -e '^#' -e '^instance' $(ECO_BUILD)/taken_spares.tsv | cut -f1 | sort > $(ECO_STAGE)/recorded.txt
	sort $(ECO_STAGE)/taken.txt | cmp -s - $(ECO_STAGE)/recorded.txt \
	  || { echo "eco: the record of taken spares differs from the layout's"; exit 1; }
	$(ECO_LAYOUT) do-gds
	$(ROOT)/scripts/check_no_256x128.sh $(ECO_FINAL).v

eco-layout: $(ECO_FINAL).gds

# ------------------------------------------------------------------------------
# Sign-off of the ECO layout
# ------------------------------------------------------------------------------
# The command with configuration dcu_eco, then the project's own checks on
# the ECO layout and the patched copy: its testbench and the copy's netlist
# tests run with the copy as their root.
ECO_CHECKS := eco-vt-mix eco-no-256x128 eco-floorplan-final eco-clock-tree eco-hold-buffers eco-pin-order \
              eco-port-levels eco-tie-pairs eco-paths eco-masks eco-bench-xcheck eco-bench-bank-map eco-bench-hold \
              eco-scan-enable-paths eco-scan-shift eco-xcheck-netlist eco-drop-assumption
ECO_WORK   := $(ECO_BUILD)/checks

.PHONY: signoff-eco $(ECO_CHECKS)

eco-vt-mix:
	tclsh $(ROOT)/scripts/check_vt_mix.tcl $(ECO_FINAL).v

eco-no-256x128:
	$(ROOT)/scripts/check_no_256x128.sh $(ECO_BUILD)/synth/dcu.v $(ECO_FINAL).v

# The taken spares are logic to this check, and every spare rule holds for
# the spares left. A taken master's new reach is open as
# dcu_eco/floorplan/spare_reach/MASTER where signoff/pending lists it.
eco-floorplan-final:
	cp $(FLOW_RESULTS)/2_1_floorplan.sdc $(ECO_RESULTS)/2_1_floorplan.sdc
	$(ECO_LAYOUT) run RUN_SCRIPT=$(ROOT)/scripts/check_floorplan.tcl RUN_LOG_NAME_STEM=check_final \
	  STAGE=6_final SPARE_TAKEN=$(ECO_BUILD)/taken_spares.tsv; \
	  $(ROOT)/scripts/own_check.sh dcu_eco/floorplan $$? $(ECO_LOGS)/check_final.log

# On sign-off's parasitics of dcu_eco, written before these checks run
eco-clock-tree:
	$(ECO_LAYOUT) run RUN_SCRIPT=$(ROOT)/scripts/check_clock_tree.tcl RUN_LOG_NAME_STEM=check_clock_tree \
	  CLOCK_SPEF_DIR=$(BUILD_DIR)/signoff/dcu_eco/parasitics; \
	  $(ROOT)/scripts/own_check.sh dcu_eco/clock_tree $$? $(ECO_LOGS)/check_clock_tree.log

eco-hold-buffers:
	$(ECO_LAYOUT) run RUN_SCRIPT=$(ROOT)/flow/hold_classes.tcl RUN_LOG_NAME_STEM=hold_buffers \
	  STAGE=6_final HOLD_LIMIT=$(HOLD_LIMIT) SPARE_TAKEN=$(ECO_BUILD)/taken_spares.tsv > /dev/null; \
	  status=$$?; grep -E '^hold_classes: [a-z_]+ +[0-9]' $(ECO_LOGS)/hold_buffers.log; \
	  $(ROOT)/scripts/own_check.sh dcu_eco/hold $$status $(ECO_LOGS)/hold_buffers.log

# Paths from scan_en in mode shift on sign-off's parasitics of dcu_eco
eco-scan-enable-paths:
	$(MAKE) --no-print-directory -C $(ROOT) BUILD_NAME=dcu_eco SCAN_EN_NETLIST=$(ECO_FINAL).v scan-enable-paths

eco-pin-order:
	$(MAKE) --no-print-directory -C $(ROOT) pin-order PIN_ORDER_DEF=$(ECO_FINAL).def

# The drop of the specification's assumption on the ECO layout, with the
# activity that sign-off of dcu_eco writes
ECO_ASSUMED_ACTIVITY := $(BUILD_DIR)/signoff/dcu_eco/activity/activity.tcl
ECO_ASSUMED_OUT      := $(ECO_BUILD)/drop_assumption

eco-drop-assumption:
	@[ -r $(ECO_ASSUMED_ACTIVITY) ] || { echo "FAIL  assumption/activity  $(ECO_ASSUMED_ACTIVITY) is missing"; exit 1; }
	mkdir -p $(ECO_ASSUMED_OUT)
	DCU_ROOT=$(ROOT) PLATFORM_DIR=$(PLATFORM_HOME) DROP_RESULTS=$(ECO_RESULTS) DROP_OUT=$(ECO_ASSUMED_OUT) \
	  DROP_STAGE=6_final DROP_CORNER=typical DROP_SOURCES=pins DROP_RES=signoff DROP_ACTIVITY=$(ECO_ASSUMED_ACTIVITY) \
	  DROP_MACRO=$(MACRO_MASTER) DROP_MACRO_SET_MW=$(ASSUMED_MACRO_MW) DROP_MACRO_COUNT=$(ASSUMED_MACROS) DROP_LIMIT=$(ASSUMED_LIMIT) \
	  $(ASSUMED_SHELL) $(ROOT)/flow/drop_compare.tcl > $(ECO_ASSUMED_OUT)/drop.log 2>&1; \
	  status=$$?; grep -E '^(drop:|PASS|FAIL|Error)' $(ECO_ASSUMED_OUT)/drop.log; \
	  $(ROOT)/scripts/own_check.sh dcu_eco/drop $$status $(ECO_ASSUMED_OUT)/drop.log

eco-port-levels:
	$(ECO_LAYOUT) run RUN_SCRIPT=$(ROOT)/scripts/check_port_levels.tcl RUN_LOG_NAME_STEM=check_port_levels \
	  STAGE=6_final; $(ROOT)/scripts/own_check.sh ports $$? $(ECO_LOGS)/check_port_levels.log

eco-tie-pairs: eco-source
	tclsh $(ROOT)/scripts/check_tie_pairs.tcl $(ECO_FINAL).def $(ECO_SOURCE)/rtl/dcu_pkg.sv \
	  > $(ECO_BUILD)/tie_pairs.log 2>&1; status=$$?; cat $(ECO_BUILD)/tie_pairs.log; \
	  $(ROOT)/scripts/own_check.sh tie_pairs $$status $(ECO_BUILD)/tie_pairs.log

eco-bench-xcheck eco-bench-bank-map eco-bench-hold: eco-source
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

# ------------------------------------------------------------------------------
# Clock leaves of the taken flops, before and after
# ------------------------------------------------------------------------------
# Mean arrival of each chosen leaf at both corners on the released and on
# the ECO layout, each with the flow's extraction.
.PHONY: eco-leaves-after

eco-leaves-after: $(ECO_FINAL).gds $(ECO_LEAVES)
	$(ECO_LAYOUT) run RUN_SCRIPT=$(ROOT)/flow/eco_leaves.tcl RUN_LOG_NAME_STEM=eco_leaves \
	  ECO_LEAVES=$(ECO_BUILD)/leaves_after.tsv > /dev/null
	for net in $$(sed -n 's/.*clock leaf \([^ ]*\) .*/\1/p' $(ECO_PATCH_DIR)/patch.txt); do \
	  awk -F'\t' -v net="$$net" '$$2 == net {print "before", $$0}' $(ECO_LEAVES); \
	  awk -F'\t' -v net="$$net" '$$2 == net {print "after ", $$0}' $(ECO_BUILD)/leaves_after.tsv; \
	done | tee $(ECO_BUILD)/leaves_compared.txt

# ------------------------------------------------------------------------------
# New paths on sign-off's parasitics
# ------------------------------------------------------------------------------
# Hold at FF and setup at SS of every endpoint that the change feeds, one
# corner a session, in both modes. Reads the saved results of make signoff.
ECO_SPEF_DIR ?= $(BUILD_DIR)/signoff/dcu_eco/parasitics

.PHONY: eco-paths

eco-paths:
	@for file in $(ECO_FINAL).v $(ECO_SPEF_DIR)/SS.spef $(ECO_SPEF_DIR)/FF.spef $(ECO_STAGE)/endpoints.txt; do \
	  [ -r $$file ] || { echo "FAIL  $$file is missing"; exit 1; }; done
	rm -f $(ECO_BUILD)/new_paths.txt; failed=0; \
	for run in "hold FF func" "hold FF shift" "setup SS func"; do set -- $$run; \
	  LIBRARIES="$(call corner_libs,$$2)" NETLIST=$(ECO_FINAL).v SPEF=$(ECO_SPEF_DIR)/$$2.spef \
	    MODE_SDC=$(ROOT)/constraints/dcu_$$3.sdc MODE=$$3 CHECK=$$1 CORNER=$$2 ENDPOINTS=$(ECO_STAGE)/endpoints.txt \
	    sta -no_init -no_splash -exit $(ROOT)/flow/eco_paths.tcl > $(ECO_BUILD)/new_paths_$$1_$$3.log 2>&1; \
	  status=$$?; grep -E '^(hold|setup) ' $(ECO_BUILD)/new_paths_$$1_$$3.log >> $(ECO_BUILD)/new_paths.txt; \
	  grep -E '^(PASS|FAIL)' $(ECO_BUILD)/new_paths_$$1_$$3.log || echo "FAIL  new_paths/$$1/$$3/$$2  no result"; \
	  [ $$status -eq 0 ] || failed=1; \
	done; exit $$failed

# ------------------------------------------------------------------------------
# Hand-off of the change's layout
# ------------------------------------------------------------------------------
# The views of the ECO layout with every read-back check and the self-test,
# the pin comparison, the chain list and the bank map, as for a released
# layout, then the masks that changed from the released layout by its
# digest, and the digest of the ECO layout for a later change.
ECO_HANDOFF   := $(BUILD_DIR)/handoff_dcu_eco
ECO_DIGEST_RUN    ?= handoff
ECO_DIGEST_COMMIT ?= $(shell git -C $(ROOT) rev-parse --short HEAD 2>/dev/null || echo none)

.PHONY: eco-handoff

eco-handoff: $(ECO_FINAL).gds
	$(MAKE) --no-print-directory -C $(ROOT) BUILD_NAME=dcu_eco handoff-layout
	$(MAKE) --no-print-directory -C $(ROOT) eco-masks
	cp $(ECO_BUILD)/masks.txt $(ECO_HANDOFF)/dcu_eco_masks_changed.txt
	$(PYTHON_EXE) $(ROOT)/flow/layout_digest.py write $(ECO_FINAL).def $(ECO_FINAL).gds $(ECO_HANDOFF)/dcu_eco_layout.json \
	  --run $(ECO_DIGEST_RUN) --commit $(ECO_DIGEST_COMMIT)

# ------------------------------------------------------------------------------
# Picture of the change
# ------------------------------------------------------------------------------
# The ECO layout with its taken spares and touched nets marked, committed as
# doc/layout_eco.png and reduced to a 128-color palette
ECO_PICTURE := $(ROOT)/doc/layout_eco.png

.PHONY: eco-picture

eco-picture: $(ECO_FINAL).gds
	QT_QPA_PLATFORM=offscreen PLATFORM_DIR=$(PLATFORM_HOME) DEF=$(ECO_FINAL).def TAKEN=$(ECO_BUILD)/taken_spares.tsv \
	  NETS=$(ECO_STAGE)/eco_nets.tsv IMAGE=$(ECO_BUILD)/eco_layout.png WIDTH=800 \
	  $(OPENROAD_SHELL) $(ROOT)/flow/eco_picture.tcl > $(ECO_BUILD)/eco_picture.log 2>&1 \
	  || { tail -n 5 $(ECO_BUILD)/eco_picture.log; exit 1; }
	$(PYTHON_EXE) $(ROOT)/flow/png_palette.py $(ECO_BUILD)/eco_layout.png $(ECO_PICTURE) 128 \
	  "Generated by make eco-picture (flow/eco_picture.tcl, flow/png_palette.py) from the ECO layout's 6_final.def"

# ------------------------------------------------------------------------------
# Masks changed by the change
# ------------------------------------------------------------------------------
# The masks of the ECO layout that differ from the released layout, by GDS
# layer, against its digest. Every changed layer must lie below V4 (GDS
# layer 45).
.PHONY: eco-masks

eco-masks: $(ECO_FINAL).gds
	$(PYTHON_EXE) $(ROOT)/flow/layout_digest.py compare $(ECO_FINAL).def $(ECO_FINAL).gds $(LAYOUT_DIGEST) \
	  > $(ECO_BUILD)/masks.log 2>&1; status=$$?; cat $(ECO_BUILD)/masks.log; [ $$status -le 1 ] || exit 1; \
	grep -q '^PASS  layout/instances' $(ECO_BUILD)/masks.log || { echo "FAIL  masks  cells differ from the released layout"; exit 1; }; \
	sed -n 's|^ *layer \([0-9]*\)/\([0-9]*\):.*|\1/\2|p' $(ECO_BUILD)/masks.log > $(ECO_BUILD)/masks.txt; \
	[ -s $(ECO_BUILD)/masks.txt ] || { echo "FAIL  masks  no layer changed"; exit 1; }; \
	upper=$$(awk -F/ '$$1 >= 45' $(ECO_BUILD)/masks.txt | tr '\n' ' '); \
	if [ -n "$$upper" ]; then echo "FAIL  masks  layers at V4 or above changed: $$upper"; exit 1; fi; \
	echo "PASS  masks  GDS layers changed from the released layout: $$(tr '\n' ' ' < $(ECO_BUILD)/masks.txt)"

endif
