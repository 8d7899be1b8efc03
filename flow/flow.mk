# ==============================================================================
# flow.mk : platform, synthesis, layout stages and sign-off
# ==============================================================================
# Each stage runs again when the content of its inputs changes: the inputs
# are hashed into a stamp, which is rewritten only when the hash differs.

ROOT          ?= $(abspath $(dir $(lastword $(MAKEFILE_LIST)))..)
BUILD_DIR     := $(abspath $(or $(BUILD),$(ROOT)/build))
BUILD_REAL    := $(shell mkdir -p $(BUILD_DIR) && realpath $(BUILD_DIR))
PLATFORM_HOME := $(BUILD_DIR)/platform/asap7
DESIGN_BUILD  := $(BUILD_DIR)/$(or $(BUILD_NAME),dcu)
SYNTH_DIR     := $(DESIGN_BUILD)/synth
FLOW_WORK     := $(DESIGN_BUILD)/flow
FLOW_RESULTS  := $(FLOW_WORK)/results/asap7/dcu/base
FLOW_REPORTS  := $(FLOW_WORK)/reports/asap7/dcu/base
FLOW_LOGS     := $(FLOW_WORK)/logs/asap7/dcu/base
STAMPS        := $(DESIGN_BUILD)/stamps
RTL_FILES     ?= $(sort $(wildcard $(ROOT)/rtl/*.sv))
FLOW_CONFIG   ?= $(ROOT)/flow/config.mk
MACRO_MASTER  ?= fakeram_256x64
BANNED_MACROS ?= fakeram_256x128
MODE_SDC_DIR  ?= $(ROOT)/constraints
FLOW_SDC      ?= $(ROOT)/constraints/dcu.sdc
SYNTH_SDC     ?= $(ROOT)/constraints/dcu_synth.sdc
CONSTRAINTS   ?= $(sort $(wildcard $(ROOT)/constraints/*.*))

PLACE_STAGES  := 2_1_floorplan 2_2_floorplan_macro 2_3_floorplan_tapcell 2_4_floorplan_pdn \
                 3_1_place_gp_skip_io 3_2_place_iop 3_3_place_gp
PLACED        := $(FLOW_RESULTS)/3_3_place_gp
FINAL         := $(FLOW_RESULTS)/6_final

SYNTH_LIBS    := $(foreach vt,LVT SLVT,$(addprefix $(PLATFORM_HOME)/lib/NLDM/asap7sc7p5t_, \
                   SEQ_$(vt)_SS_nldm_220123.lib INVBUF_$(vt)_SS_nldm_220122.lib.gz \
                   SIMPLE_$(vt)_SS_nldm_211120.lib.gz AO_$(vt)_SS_nldm_211120.lib.gz \
                   OA_$(vt)_SS_nldm_211120.lib.gz)) \
                 $(PLATFORM_HOME)/lib/NLDM/$(MACRO_MASTER).lib

# Layout runs with the project's configuration, in its own folder.
LAYOUT = $(LAYOUT_FLOW) DESIGN_CONFIG=$(FLOW_CONFIG) WORK_HOME=$(FLOW_WORK) \
  DCU_ROOT=$(ROOT) DCU_SYNTH_DIR=$(SYNTH_DIR) PLATFORM_DIR=$(PLATFORM_HOME)

PLACE_HOOKS   := $(ROOT)/tests/cases/pin_positions_1_1.tcl $(addprefix $(ROOT)/flow/,floorplan_setup.tcl scan_swap.tcl macro_place.tcl bank_regions.tcl \
                 pdn.tcl check_grid.tcl scan_stitch.tcl spare_rule.tcl pins.tcl save_stage.tcl check_placed.tcl)
PLACE_HOOKS   += $(PRODUCT_HOOKS)

# $(call settings,OUT,SECTIONS): the sections of config.mk that a stage reads,
# by their ruled titles, so that a stage runs again only when its own
# settings change.
define settings
	@mkdir -p $(dir $(1))
	@awk -v wanted="$(2)" 'BEGIN { n = split(wanted, names, " ") } NR == FNR { text[FNR] = $$0; next } \
	  text[FNR - 1] ~ /^# ---/ && text[FNR + 1] ~ /^# ---/ { on = 0; for (i = 1; i <= n; i++) if (index($$0, "# " names[i]) == 1) on = 1 } \
	  on' $(FLOW_CONFIG) $(FLOW_CONFIG) > $(1)
endef

# $(call hash_inputs,STAMP,FILES)
define hash_inputs
	@mkdir -p $(dir $(1))
	@sha256sum $(2) | sed 's| /.*/| |' | sha256sum > $(1).new
	@if cmp -s $(1).new $(1); then rm $(1).new; else mv $(1).new $(1); echo "inputs changed: $(notdir $(1))"; fi
endef

.PHONY: route-overflow FORCE platform synth place cts grt route eco final equivalence early check-floorplan picture layout-step ci \
        signoff signoff-dcu signoff-released placed-timing row-budget tree-report port-levels vt-mix no-256x128 floorplan-final clock-tree pictures hold-classes \
        tie-pairs hold-buffers pin-order

ci: synth place check-floorplan early equivalence

# ------------------------------------------------------------------------------
# Platform without fakeram_256x128
# ------------------------------------------------------------------------------
$(BUILD_DIR)/stamps/platform.hash: FORCE
	$(call hash_inputs,$@,$(ROOT)/flow/setup_platform.sh)

$(PLATFORM_HOME)/.ready: $(BUILD_DIR)/stamps/platform.hash
	$(ROOT)/flow/setup_platform.sh $(PLATFORM_HOME)
	touch $@

platform: $(PLATFORM_HOME)/.ready

# ------------------------------------------------------------------------------
# Synthesis
# ------------------------------------------------------------------------------
$(STAMPS)/synth.hash: FORCE $(PLATFORM_HOME)/.ready
	$(call hash_inputs,$@,$(RTL_FILES) $(TOOLS_DIR)/synth.tcl $(CONSTRAINTS) $(BUILD_DIR)/stamps/platform.hash)

$(SYNTH_DIR)/dcu.v: $(STAMPS)/synth.hash $(PLATFORM_HOME)/.ready
	rm -rf $(SYNTH_DIR)
	mkdir -p $(SYNTH_DIR)
	$(call synthesize,$(SYNTH_DIR),$(SYNTH_SDC),$(RTL_FILES))
	BANNED_MACROS="$(BANNED_MACROS)" $(ROOT)/scripts/check_no_256x128.sh $@
	tclsh $(ROOT)/scripts/compute_outline.tcl $(SYNTH_DIR)/cells.txt $(PLATFORM_HOME)/lef/$(MACRO_MASTER).lef \
	  | tee $(SYNTH_DIR)/outline.txt

synth: $(SYNTH_DIR)/dcu.v

# ------------------------------------------------------------------------------
# Layout through global placement
# ------------------------------------------------------------------------------
$(STAMPS)/place.hash: FORCE $(SYNTH_DIR)/dcu.v
	$(call settings,$(STAMPS)/place.settings,Netlist Floorplan Placement)
	$(call hash_inputs,$@,$(SYNTH_DIR)/dcu.v $(SYNTH_DIR)/bank_macs.txt $(CONSTRAINTS) $(PLACE_HOOKS) \
	  $(STAMPS)/place.settings $(wildcard $(TOOLS_DIR)/hooks/*.tcl) $(BUILD_DIR)/stamps/platform.hash)

$(PLACED).def: $(STAMPS)/place.hash $(SYNTH_DIR)/dcu.v
	rm -rf $(FLOW_WORK)
	mkdir -p $(FLOW_RESULTS)
	cp $(SYNTH_DIR)/dcu.v $(FLOW_RESULTS)/1_2_yosys.v
	echo "source $(FLOW_SDC)" > $(FLOW_RESULTS)/1_2_yosys.sdc
	$(LAYOUT) -o $(FLOW_RESULTS)/1_2_yosys.v -o $(FLOW_RESULTS)/1_2_yosys.sdc $(PLACED).odb
	for stage in $(PLACE_STAGES); do \
	  $(LAYOUT) run RUN_SCRIPT=$(ROOT)/flow/save_stage.tcl RUN_LOG_NAME_STEM=save_$$stage STAGE=$$stage || exit 1; \
	done
	$(LAYOUT) run RUN_SCRIPT=$(ROOT)/flow/check_placed.tcl RUN_LOG_NAME_STEM=check_placed
	BANNED_MACROS="$(BANNED_MACROS)" $(ROOT)/scripts/check_no_256x128.sh $(PLACED).v
	cat $(FLOW_REPORTS)/place_summary.txt

place: $(PLACED).def

# ------------------------------------------------------------------------------
# Clock tree: legalization, tree, macro clocks, repair
# ------------------------------------------------------------------------------
# Each later stage starts from the saved result of the one before it, and
# runs again when that result or its own scripts and settings change.
CTS_HOOKS     := $(addprefix $(ROOT)/flow/,region_members.tcl place_repair.tcl pre_cts.tcl clock_points.tcl post_cts.tcl scan_reorder.tcl \
                 spare_rule.tcl revision_ties.tcl spare_cells.tcl macro_clock.tcl)
ROUTE_HOOKS   := $(addprefix $(ROOT)/flow/,region_members.tcl pre_grt.tcl)
FINAL_HOOKS   := $(addprefix $(ROOT)/flow/,final_report.tcl)

# $(call save_defs,STAGES): a DEF of each saved stage
define save_defs
	for stage in $(1); do \
	  $(LAYOUT) run RUN_SCRIPT=$(ROOT)/flow/save_stage.tcl RUN_LOG_NAME_STEM=save_$$stage STAGE=$$stage || exit 1; \
	done
endef

$(STAMPS)/cts.hash: FORCE $(PLACED).def
	$(call settings,$(STAMPS)/cts.settings,Netlist Clock)
	$(call hash_inputs,$@,$(STAMPS)/place.hash $(STAMPS)/cts.settings $(CTS_HOOKS) $(CONSTRAINTS))

$(FLOW_RESULTS)/4_cts.def: $(STAMPS)/cts.hash $(PLACED).def
	rm -f $(FLOW_RESULTS)/[4-6]_* $(FLOW_RESULTS)/3_[4-6]_* $(FLOW_RESULTS)/3_place.*
	$(LAYOUT) do-3_4_place_resized do-3_5_place_dp do-3_place do-3_place.sdc do-4_1_cts do-4_cts
	$(call save_defs,3_place 4_cts)

cts: $(FLOW_RESULTS)/4_cts.def

# ------------------------------------------------------------------------------
# Global route, judged on its congestion before detailed routing
# ------------------------------------------------------------------------------
$(STAMPS)/grt.hash: FORCE $(FLOW_RESULTS)/4_cts.def
	$(call settings,$(STAMPS)/grt.settings,Netlist Routing)
	$(call hash_inputs,$@,$(STAMPS)/cts.hash $(STAMPS)/grt.settings $(ROUTE_HOOKS))

$(FLOW_RESULTS)/5_1_grt.def: $(STAMPS)/grt.hash $(FLOW_RESULTS)/4_cts.def
	rm -f $(FLOW_RESULTS)/[5-6]_*
	$(LAYOUT) do-5_1_grt
	$(call save_defs,5_1_grt)
	grep -E 'GRT-0096|overflow|Total' $(FLOW_LOGS)/5_1_grt.log | tail -n 12

grt: $(FLOW_RESULTS)/5_1_grt.def

# ------------------------------------------------------------------------------
# Detailed route, antenna repair and filler cells
# ------------------------------------------------------------------------------
$(STAMPS)/route.hash: FORCE $(FLOW_RESULTS)/5_1_grt.def
	$(call hash_inputs,$@,$(STAMPS)/grt.hash)

$(FLOW_RESULTS)/5_route.def: $(STAMPS)/route.hash $(FLOW_RESULTS)/5_1_grt.def
	rm -f $(FLOW_RESULTS)/5_[2-3]_* $(FLOW_RESULTS)/5_route.* $(FLOW_RESULTS)/6_*
	$(LAYOUT) do-5_2_route do-5_3_fillcell do-5_route do-5_route.sdc
	$(call save_defs,5_route)

route: $(FLOW_RESULTS)/5_route.def

# ------------------------------------------------------------------------------
# ECO: clock trim on the routed layout, from extracted parasitics
# ------------------------------------------------------------------------------
# It starts from the filled route (5_3_fillcell), so that it can run again
# alone, and its result stands in for 5_route, which finishing reads.
$(STAMPS)/eco.hash: FORCE $(FLOW_RESULTS)/5_route.def
	$(call hash_inputs,$@,$(STAMPS)/route.hash $(ROOT)/flow/eco.tcl $(ROOT)/flow/region_members.tcl)

$(FLOW_RESULTS)/5_4_eco.def: $(STAMPS)/eco.hash $(FLOW_RESULTS)/5_route.def
	rm -f $(FLOW_RESULTS)/5_4_eco.* $(FLOW_RESULTS)/6_*
	$(LAYOUT) run RUN_SCRIPT=$(ROOT)/flow/eco.tcl RUN_LOG_NAME_STEM=5_4_eco
	cp $(FLOW_RESULTS)/5_4_eco.odb $(FLOW_RESULTS)/5_route.odb
	$(call save_defs,5_4_eco)
	grep '^eco:' $(FLOW_LOGS)/5_4_eco.log

eco: $(FLOW_RESULTS)/5_4_eco.def

# ------------------------------------------------------------------------------
# Final database, parasitics, drop analysis and GDS
# ------------------------------------------------------------------------------
$(STAMPS)/final.hash: FORCE $(FLOW_RESULTS)/5_4_eco.def
	$(call settings,$(STAMPS)/final.settings,Netlist Finishing)
	$(call hash_inputs,$@,$(STAMPS)/eco.hash $(STAMPS)/final.settings $(FINAL_HOOKS))

$(FINAL).gds: $(STAMPS)/final.hash $(FLOW_RESULTS)/5_4_eco.def
	rm -f $(FLOW_RESULTS)/6_*
	$(LAYOUT) do-6_1_fill do-6_1_fill.sdc do-6_final.sdc do-6_report
	$(LAYOUT) do-gds
	BANNED_MACROS="$(BANNED_MACROS)" $(ROOT)/scripts/check_no_256x128.sh $(FINAL).v

final: $(FINAL).gds

# ------------------------------------------------------------------------------
# Equivalence of the placed netlist with the RTL
# ------------------------------------------------------------------------------
# The checker refuses paths through links and inputs beside the job, so it
# runs in the build's real folder with its inputs one folder below.
EQ_DIR := $(BUILD_REAL)/$(or $(BUILD_NAME),dcu)/equivalence

equivalence: $(PLACED).def
	rm -rf $(EQ_DIR)
	mkdir -p $(EQ_DIR)/in
	$(call equivalence_reference,$(EQ_DIR)/in/reference.v,$(realpath $(SYNTH_LIBS)),$(RTL_FILES))
	cp -r $(realpath $(SYNTH_DIR))/stages $(EQ_DIR)/in/stages
	cp $(realpath $(PLACED).eq.v) $(EQ_DIR)/in/netlist.v
	$(call equivalence_job,$(EQ_DIR)/job.yaml,$(realpath $(SYNTH_LIBS)))
	cd $(EQ_DIR) && $(EQUIVALENCE) job.yaml

# ------------------------------------------------------------------------------
# Early sign-off and the floorplan check on the placed design
# ------------------------------------------------------------------------------
early: $(PLACED).def
	signoff run $(CONFIG) --early $(PLACED).def

# A failing item listed in signoff/pending as floorplan/ITEM is reported open.
check-floorplan: $(PLACED).def
	$(LAYOUT) run RUN_SCRIPT=$(ROOT)/scripts/check_floorplan.tcl RUN_LOG_NAME_STEM=check_utilization \
	  STAGE=2_1_floorplan; $(ROOT)/scripts/own_check.sh floorplan $$? $(FLOW_LOGS)/check_utilization.log
	$(LAYOUT) run RUN_SCRIPT=$(ROOT)/scripts/check_floorplan.tcl RUN_LOG_NAME_STEM=check_floorplan \
	  STAGE=3_3_place_gp; $(ROOT)/scripts/own_check.sh floorplan $$? $(FLOW_LOGS)/check_floorplan.log
	$(LAYOUT) run RUN_SCRIPT=$(ROOT)/scripts/row_budget.tcl RUN_LOG_NAME_STEM=check_band_budget \
	  STAGE=3_3_place_gp BUDGET_LIMIT=density > /dev/null; \
	  $(ROOT)/scripts/own_check.sh floorplan $$? $(FLOW_LOGS)/check_band_budget.log
	$(MAKE) --no-print-directory -C $(ROOT) pin-order PIN_ORDER_DEF=$(PLACED).def
	$(MAKE) --no-print-directory -C $(ROOT) port-levels PORT_STAGE=3_3_place_gp

# Hold buffers by the class of path that they repair, on a saved stage:
# make hold-classes HOLD_STAGE=4_cts. It fails where a buffer has no class.
HOLD_STAGE ?= 6_final

hold-classes:
	$(LAYOUT) run RUN_SCRIPT=$(ROOT)/flow/hold_classes.tcl RUN_LOG_NAME_STEM=hold_classes_$(HOLD_STAGE) \
	  STAGE=$(HOLD_STAGE)

# The count of hold buffers in the final layout against the 1,250 of
# revision 3.0, an own check of make signoff
HOLD_LIMIT ?= 1250

hold-buffers: $(FINAL).gds
	$(LAYOUT) run RUN_SCRIPT=$(ROOT)/flow/hold_classes.tcl RUN_LOG_NAME_STEM=hold_buffers \
	  STAGE=6_final HOLD_LIMIT=$(HOLD_LIMIT) > /dev/null; \
	  status=$$?; grep -E '^hold_classes: [a-z_]+ +[0-9]' $(FLOW_LOGS)/hold_buffers.log; \
	  $(ROOT)/scripts/own_check.sh hold $$status $(FLOW_LOGS)/hold_buffers.log

# Clock tree levels, cells and arrivals by area on a saved stage:
# make tree-report TREE_STAGE=4_cts
TREE_STAGE ?= 6_final

tree-report:
	$(LAYOUT) run RUN_SCRIPT=$(ROOT)/flow/tree_report.tcl RUN_LOG_NAME_STEM=tree_report_$(TREE_STAGE) \
	  STAGE=$(TREE_STAGE)
	grep -vE '^(\[|read|source|set_)' $(FLOW_LOGS)/tree_report_$(TREE_STAGE).log | sed -n '/^tree_report:/,$$p'

# Setup paths of a saved stage by pipeline stage, at the slow corner:
# make placed-timing TIMING_STAGE=3_3_place_gp
TIMING_STAGE ?= 3_5_place_dp

placed-timing:
	$(LAYOUT) run RUN_SCRIPT=$(ROOT)/flow/placed_timing.tcl RUN_LOG_NAME_STEM=placed_timing_$(TIMING_STAGE) \
	  STAGE=$(TIMING_STAGE)
	grep -E '^placed_timing:' $(FLOW_LOGS)/placed_timing_$(TIMING_STAGE).log

# Setup at the enables of the macros' own clock gates, on the built tree at
# SS: make gate-enables ENABLE_STAGE=4_cts
ENABLE_STAGE ?= 6_final

.PHONY: gate-enables

gate-enables:
	$(LAYOUT) run RUN_SCRIPT=$(ROOT)/flow/gate_enables.tcl RUN_LOG_NAME_STEM=gate_enables_$(ENABLE_STAGE) \
	  STAGE=$(ENABLE_STAGE)
	grep -E '^(gate_enables|FAIL)' $(FLOW_LOGS)/gate_enables_$(ENABLE_STAGE).log

# Cell area, rows and wire demand by floorplan region on a saved stage, with
# the global route's guides where they exist:
# make row-budget BUDGET_STAGE=5_1_grt
BUDGET_STAGE ?= 6_final

row-budget:
	$(LAYOUT) run RUN_SCRIPT=$(ROOT)/scripts/row_budget.tcl RUN_LOG_NAME_STEM=row_budget_$(BUDGET_STAGE) \
	  STAGE=$(BUDGET_STAGE) GUIDE=$(wildcard $(FLOW_RESULTS)/route.guide) > /dev/null
	@sed -n '/^row_budget:/,$$p' $(FLOW_LOGS)/row_budget_$(BUDGET_STAGE).log | grep -E '^(row_budget|  )'

picture: $(PLACED).def
	QT_QPA_PLATFORM=offscreen PLATFORM_DIR=$(PLATFORM_HOME) DEF=$(PLACED).def IMAGE=$(DESIGN_BUILD)/placement.png \
	  openroad -exit -no_init $(ROOT)/flow/picture.tcl

# The committed pictures of the final layout: the README picture, with its
# copy in runs/, and the density map
pictures: $(FINAL).gds readme-picture
	PLATFORM_DIR=$(PLATFORM_HOME) DEF=$(FINAL).def IMAGE=$(ROOT)/runs/density.png \
	  openroad -exit -no_init $(ROOT)/flow/density_map.tcl

# One step of the stock flow on the saved results, while working on a hook:
# make layout-step STEP=do-2_4_floorplan_pdn
layout-step:
	$(LAYOUT) $(STEP)

# ------------------------------------------------------------------------------
# Static drop of a layout under stated assumptions
# ------------------------------------------------------------------------------
# The final report's figure comes from the slow corner at default activity.
# The settings below change one assumption at a time, for example
#   make drop-compare DROP_CORNER=typical DROP_ACTIVITY=build/signoff/NAME/activity/activity.tcl
# DROP_SHELL="openroad -exit -no_init" runs it on the solver that sign-off uses,
# and DROP_STAGE=5_1_grt on a trial before routing.
DROP_CORNER   ?= slow
DROP_ACTIVITY ?= default
DROP_SOURCES  ?= bumps
DROP_RES      ?= flow
DROP_MACRO_MW ?= 0
DROP_STAGE    ?= 6_final
DROP_SHELL    ?= $(LAYOUT_SHELL)
DROP_NAME     ?= $(DROP_STAGE)_$(notdir $(firstword $(DROP_SHELL)))_$(DROP_CORNER)_$(if $(filter default,$(DROP_ACTIVITY)),default,workload)_$(DROP_SOURCES)_$(DROP_RES)_$(DROP_MACRO_MW)
DROP_OUT      := $(DESIGN_BUILD)/drop/$(DROP_NAME)

# The views of the product's macro are read, through the environment so that
# the command line of release 3.0 stays as it was.
.PHONY: drop-compare drop-assumption
drop-compare: export DROP_MACRO := $(MACRO_MASTER)
drop-compare:
	mkdir -p $(DROP_OUT)
	DCU_ROOT=$(ROOT) PLATFORM_DIR=$(PLATFORM_HOME) DROP_RESULTS=$(FLOW_RESULTS) DROP_OUT=$(DROP_OUT) \
	  DROP_STAGE=$(DROP_STAGE) DROP_CORNER=$(DROP_CORNER) DROP_SOURCES=$(DROP_SOURCES) DROP_RES=$(DROP_RES) DROP_MACRO_MW=$(DROP_MACRO_MW) \
	  DROP_ACTIVITY=$(if $(filter default,$(DROP_ACTIVITY)),default,$(abspath $(DROP_ACTIVITY))) \
	  $(DROP_SHELL) $(ROOT)/flow/drop_compare.tcl > $(DROP_OUT)/drop.log 2>&1; \
	  status=$$?; grep -E '^(drop:|Error)' $(DROP_OUT)/drop.log; exit $$status

# The requirements' assumption, an own check of each product: every macro
# read on every cycle at 3.41 mW plus its leakage, whatever its clock gate
# does, and the rest of the block at sign-off's workload, corner, layer
# resistance and solver. make signoff writes the workload's activity before
# its own checks. A failing item is open where signoff/pending lists it, as
# drop/ITEM for dcu and dcu_m128/drop/ITEM for the derivative.
ASSUMED_MACRO_MW        ?= 3.41
ASSUMED_MACROS_dcu      := 11
ASSUMED_MACROS_dcu_m128 := 21
ASSUMED_MACROS          ?= $(ASSUMED_MACROS_$(or $(PRODUCT),dcu))
ASSUMED_LIMIT           ?= 3
ASSUMED_ACTIVITY        ?= $(BUILD_DIR)/signoff/$(or $(BUILD_NAME),dcu)/activity/activity.tcl
ASSUMED_SHELL           ?= openroad -exit -no_init -threads $(TOOL_THREADS)
ASSUMED_OUT             := $(DESIGN_BUILD)/drop/assumption
DROP_GROUP               = $(if $(filter dcu,$(or $(PRODUCT),dcu)),drop,$(PRODUCT)/drop)

drop-assumption: $(FINAL).gds
	@[ -r $(ASSUMED_ACTIVITY) ] || { echo "FAIL  assumption/activity  $(ASSUMED_ACTIVITY) is missing"; exit 1; }
	mkdir -p $(ASSUMED_OUT)
	DCU_ROOT=$(ROOT) PLATFORM_DIR=$(PLATFORM_HOME) DROP_RESULTS=$(FLOW_RESULTS) DROP_OUT=$(ASSUMED_OUT) \
	  DROP_STAGE=6_final DROP_CORNER=typical DROP_SOURCES=pins DROP_RES=signoff DROP_ACTIVITY=$(ASSUMED_ACTIVITY) \
	  DROP_MACRO=$(MACRO_MASTER) DROP_MACRO_SET_MW=$(ASSUMED_MACRO_MW) DROP_MACRO_COUNT=$(ASSUMED_MACROS) DROP_LIMIT=$(ASSUMED_LIMIT) \
	  $(ASSUMED_SHELL) $(ROOT)/flow/drop_compare.tcl > $(ASSUMED_OUT)/drop.log 2>&1; \
	  status=$$?; grep -E '^(drop:|PASS|FAIL|Error)' $(ASSUMED_OUT)/drop.log; \
	  $(ROOT)/scripts/own_check.sh $(DROP_GROUP) $$status $(ASSUMED_OUT)/drop.log

# ------------------------------------------------------------------------------
# Sign-off: the command on the final layout, then the project's own checks
# ------------------------------------------------------------------------------
# Every check runs even after one fails, and the target fails if any did.
# SIGNOFF_ARGS takes options of the command, such as --record.
# SIGNOFF_TESTS names the simulations of the testbench that join them.
SIGNOFF_ARGS  ?=
SIGNOFF_TESTS ?= bench-xcheck bench-bank-map bench-hold scan-shift xcheck-netlist

# Own checks, the same for both products
OWN_CHECKS    := vt-mix no-256x128 floorplan-final clock-tree route-overflow hold-buffers pin-order port-levels tie-pairs \
                 scan-enable-paths $(SIGNOFF_TESTS) drop-assumption

vt-mix: $(FINAL).gds
	tclsh $(ROOT)/scripts/check_vt_mix.tcl $(FINAL).v

no-256x128: $(FINAL).gds
	BANNED_MACROS="$(BANNED_MACROS)" $(ROOT)/scripts/check_no_256x128.sh $(SYNTH_DIR)/dcu.v $(PLACED).v $(FINAL).v

floorplan-final: $(FINAL).gds
	$(LAYOUT) run RUN_SCRIPT=$(ROOT)/scripts/check_floorplan.tcl RUN_LOG_NAME_STEM=check_utilization \
	  STAGE=2_1_floorplan; $(ROOT)/scripts/own_check.sh floorplan $$? $(FLOW_LOGS)/check_utilization.log
	$(LAYOUT) run RUN_SCRIPT=$(ROOT)/scripts/check_floorplan.tcl RUN_LOG_NAME_STEM=check_final \
	  STAGE=6_final; $(ROOT)/scripts/own_check.sh floorplan $$? $(FLOW_LOGS)/check_final.log

# Gate levels between the pixel ports and their registers, on a saved stage
PORT_STAGE ?= 6_final

port-levels:
	$(LAYOUT) run RUN_SCRIPT=$(ROOT)/scripts/check_port_levels.tcl RUN_LOG_NAME_STEM=check_port_levels_$(PORT_STAGE) \
	  STAGE=$(PORT_STAGE); $(ROOT)/scripts/own_check.sh ports $$? $(FLOW_LOGS)/check_port_levels_$(PORT_STAGE).log

# The pins of every edge in the order, layer and size of release 1.1, on
# the final DEF or on another one: make pin-order PIN_ORDER_DEF=FILE
PIN_ORDER_DEF ?=

pin-order: $(if $(PIN_ORDER_DEF),,$(FINAL).gds)
	python3 $(ROOT)/flow/pin_positions.py order $(or $(PIN_ORDER_DEF),$(FINAL).def) \
	  $(ROOT)/tests/cases/pin_positions_1_1.tcl > $(DESIGN_BUILD)/pin_order.log 2>&1; status=$$?; \
	  cat $(DESIGN_BUILD)/pin_order.log; $(ROOT)/scripts/own_check.sh pins $$status $(DESIGN_BUILD)/pin_order.log

# The revision code's tie pairs in the final DEF, or in another one:
# make tie-pairs TIE_DEF=FILE
TIE_DEF ?=

tie-pairs: $(if $(TIE_DEF),,$(FINAL).gds)
	tclsh $(ROOT)/scripts/check_tie_pairs.tcl $(or $(TIE_DEF),$(FINAL).def) $(ROOT)/rtl/dcu_pkg.sv \
	  > $(DESIGN_BUILD)/tie_pairs.log 2>&1; status=$$?; cat $(DESIGN_BUILD)/tie_pairs.log; \
	  $(ROOT)/scripts/own_check.sh tie_pairs $$status $(DESIGN_BUILD)/tie_pairs.log

# On sign-off's parasitics, which make signoff writes before its own
# checks run: make clock-tree CLOCK_SPEF_DIR= reads the flow's extraction.
CLOCK_SPEF_DIR ?= $(BUILD_DIR)/signoff/$(or $(BUILD_NAME),dcu)/parasitics

# A failing item is open where signoff/pending lists it, as clock_tree/ITEM
# for dcu and dcu_m128/clock_tree/ITEM for the derivative.
CLOCK_GROUP = $(if $(filter dcu,$(or $(PRODUCT),dcu)),clock_tree,$(PRODUCT)/clock_tree)

clock-tree: $(FINAL).gds
	$(LAYOUT) run RUN_SCRIPT=$(ROOT)/scripts/check_clock_tree.tcl RUN_LOG_NAME_STEM=check_clock_tree \
	  CLOCK_SPEF_DIR=$(CLOCK_SPEF_DIR); $(ROOT)/scripts/own_check.sh $(CLOCK_GROUP) $$? $(FLOW_LOGS)/check_clock_tree.log

# No global-route overflow before detailed routing: route/overflow, or
# dcu_m128/route/overflow, where signoff/pending lists it
ROUTE_GROUP = $(if $(filter dcu,$(or $(PRODUCT),dcu)),route,$(PRODUCT)/route)

route-overflow: $(FINAL).gds
	$(ROOT)/scripts/check_route_overflow.sh $(FLOW_LOGS)/5_1_grt.log > $(DESIGN_BUILD)/route_overflow.log 2>&1; \
	  status=$$?; cat $(DESIGN_BUILD)/route_overflow.log; $(ROOT)/scripts/own_check.sh $(ROUTE_GROUP) $$status $(DESIGN_BUILD)/route_overflow.log

# dcu is rebuilt, held to its release 4.1 digest and signed off, and only
# then is the change of eco/ built on that layout and signed off as
# dcu_eco. The derivative shares the scripts, so it is signed off only
# where its rebuilt layout equals its release 4.0 digest.
signoff:
	@status=0; \
	if $(MAKE) --no-print-directory -C $(ROOT) PRODUCT=dcu layout-digest; then \
	  $(MAKE) --no-print-directory -C $(ROOT) PRODUCT=dcu signoff-dcu || status=1; \
	  $(if $(ECO_PATCHES),$(MAKE) --no-print-directory -C $(ROOT) PRODUCT=dcu signoff-eco || status=1;) \
	else \
	  echo "signoff: the rebuilt dcu layout differs from $(patsubst $(ROOT)/%,%,$(LAYOUT_DIGEST)) or could not be compared, dcu and dcu_eco not signed off"; \
	  status=1; \
	fi; \
	$(MAKE) --no-print-directory -C $(ROOT) PRODUCT=dcu_m128 signoff-released || status=1; \
	exit $$status

# One product held to its released layout digest before it is signed off
signoff-released:
	@if $(MAKE) --no-print-directory -C $(ROOT) layout-digest; then \
	  $(MAKE) --no-print-directory -C $(ROOT) signoff-dcu; \
	else \
	  echo "signoff: $(PRODUCT) not signed off, its rebuilt layout differs from $(patsubst $(ROOT)/%,%,$(LAYOUT_DIGEST)) or could not be compared"; \
	  exit 1; \
	fi

# One product, PRODUCT=dcu unless given
signoff-dcu: $(FINAL).gds
	cd $(ROOT); failed=""; open=""; \
	signoff run $(CONFIG) $(SIGNOFF_ARGS) || failed="$$failed signoff"; \
	for check in $(OWN_CHECKS); do \
	  $(MAKE) --no-print-directory -C $(ROOT) $$check > $(DESIGN_BUILD)/$$check.log 2>&1 || failed="$$failed $$check"; \
	  grep -E '^(PASS|FAIL|OPEN)' $(DESIGN_BUILD)/$$check.log; \
	  grep -q '^OPEN' $(DESIGN_BUILD)/$$check.log && open="$$open $$check"; \
	done; \
	if [ -n "$$failed" ]; then echo "signoff: failed:$$failed"; exit 1; fi; \
	if [ -n "$$open" ]; then echo "signoff: the command passed, own checks open:$$open (signoff/pending)"; exit 0; fi; \
	echo "signoff: the command and every own check passed"

# ------------------------------------------------------------------------------
# Released layout digest
# ------------------------------------------------------------------------------
# A metal-only change starts from a rebuilt release layout, which is held to
# the digest of the released masks first. The release writes the digest
# from its own final layout:
# make layout-digest-write DIGEST_DEF=FILE DIGEST_GDS=FILE DIGEST_RUN=RUN DIGEST_COMMIT=HASH
LAYOUT_DIGEST ?= $(ROOT)/signoff/released/$(patsubst dcu,dcu_4_1,$(patsubst dcu_m128,dcu_m128_4_0,$(or $(PRODUCT),dcu)))_layout.json
DIGEST_DEF    ?=
DIGEST_GDS    ?=
DIGEST_RUN    ?=
DIGEST_COMMIT ?=

.PHONY: layout-digest layout-digest-write

layout-digest: $(FINAL).gds
	$(PYTHON_EXE) $(ROOT)/flow/layout_digest.py compare $(FINAL).def $(FINAL).gds $(LAYOUT_DIGEST) \
	  > $(DESIGN_BUILD)/layout_digest.log 2>&1; status=$$?; cat $(DESIGN_BUILD)/layout_digest.log; exit $$status

layout-digest-write:
	@[ -n "$(DIGEST_DEF)" ] && [ -n "$(DIGEST_GDS)" ] && [ -n "$(DIGEST_RUN)" ] && [ -n "$(DIGEST_COMMIT)" ] || \
	  { echo "layout-digest-write: DIGEST_DEF, DIGEST_GDS, DIGEST_RUN and DIGEST_COMMIT must be given"; exit 1; }
	$(PYTHON_EXE) $(ROOT)/flow/layout_digest.py write $(DIGEST_DEF) $(DIGEST_GDS) $(LAYOUT_DIGEST) \
	  --run $(DIGEST_RUN) --commit $(DIGEST_COMMIT)

# A released product in CI: its design inputs byte-equal to those of its
# release commit, and its placed stage equal to that of the release run.
# Shared scripts are judged by the placed stage. The manifest is rewritten
# from the commit by make release-inputs-write, and the placed digest by
# make placed-digest-write DIGEST_DEF=FILE DIGEST_RUN=RUN DIGEST_COMMIT=HASH
# The inputs of dcu_m128 are those of release 4.0 (e7556f9) with the mode
# shift of sign-off, its test-mode crossing and the comments of the flow
# constraints of 9a2740e, which leave its layout as released.
RELEASE_dcu_m128        := 4.0
RELEASE_COMMIT_dcu_m128 := 9a2740e

RELEASE        = $(RELEASE_$(PRODUCT))
RELEASE_COMMIT = $(RELEASE_COMMIT_$(PRODUCT))
RELEASE_FILES  = $(ROOT)/signoff/released/$(PRODUCT)_$(subst .,_,$(RELEASE))
RELEASE_INPUTS ?= $(RELEASE_FILES)_inputs.sha256
PLACED_DIGEST  ?= $(RELEASE_FILES)_placed.json

.PHONY: check-release check-release-inputs check-release-placed release-inputs-write placed-digest-write held-release

held-release:
	@[ -n "$(RELEASE)" ] || { echo "FAIL  release: no released build of $(PRODUCT) is held"; exit 1; }

check-release: held-release $(PLACED).def
	@status=0; \
	$(MAKE) --no-print-directory -C $(ROOT) check-release-inputs || status=1; \
	$(MAKE) --no-print-directory -C $(ROOT) check-release-placed || status=1; \
	exit $$status

check-release-inputs: held-release
	python3 $(ROOT)/scripts/release_inputs.py --root $(ROOT) check $(RELEASE_INPUTS)

# make check-release-placed PLACED_DEF=FILE judges another placed DEF.
PLACED_DEF ?=

check-release-placed: held-release $(if $(PLACED_DEF),,$(PLACED).def)
	@mkdir -p $(DESIGN_BUILD)
	$(PYTHON_EXE) $(ROOT)/flow/layout_digest.py compare-placed $(or $(PLACED_DEF),$(PLACED).def) $(PLACED_DIGEST) \
	  > $(DESIGN_BUILD)/placed_digest.log 2>&1; status=$$?; cat $(DESIGN_BUILD)/placed_digest.log; exit $$status

release-inputs-write: held-release
	python3 $(ROOT)/scripts/release_inputs.py --root $(ROOT) write $(PRODUCT) $(RELEASE) $(RELEASE_COMMIT) $(RELEASE_INPUTS)

placed-digest-write: held-release
	@[ -n "$(DIGEST_DEF)" ] && [ -n "$(DIGEST_RUN)" ] && [ -n "$(DIGEST_COMMIT)" ] || \
	  { echo "placed-digest-write: DIGEST_DEF, DIGEST_RUN and DIGEST_COMMIT must be given"; exit 1; }
	$(PYTHON_EXE) $(ROOT)/flow/layout_digest.py write-placed $(DIGEST_DEF) $(PLACED_DIGEST) \
	  --run $(DIGEST_RUN) --commit $(DIGEST_COMMIT)

# ------------------------------------------------------------------------------
# Paths from scan_en in mode shift, an own check of make signoff
# ------------------------------------------------------------------------------
# Every scan enable pin that the tree of scan_en reaches must have a timed
# setup and hold path from the port at each corner, one corner a session on
# sign-off's parasitics. Their slack is the command's to judge. A failing
# item is open where signoff/pending lists it, as timing/ITEM for dcu and
# PRODUCT/timing/ITEM otherwise. Another build or mode file:
# make scan-enable-paths SCAN_EN_NETLIST=FILE SCAN_EN_SPEF_DIR=FOLDER SCAN_EN_SDC=FILE
SCAN_EN_NETLIST  ?= $(FINAL).v
SCAN_EN_SPEF_DIR ?= $(BUILD_DIR)/signoff/$(or $(BUILD_NAME),dcu)/parasitics
SCAN_EN_SDC      ?= $(MODE_SDC_DIR)/dcu_shift.sdc
SCAN_EN_OUT      := $(DESIGN_BUILD)/scan_enable
SCAN_EN_GROUP    ?= $(if $(filter dcu,$(or $(BUILD_NAME),dcu)),timing,$(BUILD_NAME)/timing)

.PHONY: scan-enable-paths

scan-enable-paths:
	@mkdir -p $(SCAN_EN_OUT); rm -f $(SCAN_EN_OUT)/*.log; status=0; \
	for file in $(SCAN_EN_NETLIST) $(SCAN_EN_SDC) $(SCAN_EN_SPEF_DIR)/SS.spef $(SCAN_EN_SPEF_DIR)/TT.spef $(SCAN_EN_SPEF_DIR)/FF.spef; do \
	  [ -r $$file ] || { echo "FAIL  scan_en/inputs  $$file is missing" | $(RELATIVE) | tee -a $(SCAN_EN_OUT)/inputs.log; status=1; }; done; \
	if [ $$status -eq 0 ]; then for corner in SS TT FF; do \
	  LIBRARIES="$(call corner_libs,$${corner})" NETLIST=$(SCAN_EN_NETLIST) SPEF=$(SCAN_EN_SPEF_DIR)/$$corner.spef \
	    MODE_SDC=$(SCAN_EN_SDC) CORNER=$$corner sta -no_init -no_splash -exit -threads $(TOOL_THREADS) \
	    $(ROOT)/flow/scan_enable_paths.tcl > $(SCAN_EN_OUT)/$$corner.log 2>&1 || status=1; \
	  grep -E '^(scan_en:|setup|hold|FAIL|Error)' $(SCAN_EN_OUT)/$$corner.log | $(RELATIVE); \
	done; fi; \
	cat $(SCAN_EN_OUT)/*.log > $(SCAN_EN_OUT)/scan_enable.log 2>/dev/null; \
	[ $$status -eq 0 ] || grep -q '^FAIL' $(SCAN_EN_OUT)/scan_enable.log || echo "FAIL  scan_en/run  a session exited without a FAIL line" >> $(SCAN_EN_OUT)/scan_enable.log; \
	$(ROOT)/scripts/own_check.sh $(SCAN_EN_GROUP) $$status $(SCAN_EN_OUT)/scan_enable.log

# ------------------------------------------------------------------------------
# Worst paths of the final layout, five setup at SS and five hold at FF
# ------------------------------------------------------------------------------
# One corner a session, on the parasitics that sign-off extracted at that
# corner. Reads the saved results of make signoff only, or those of another
# build: make worst-paths WORST_NETLIST=FILE WORST_SPEF_DIR=FOLDER
WORST_NETLIST  ?= $(FINAL).v
WORST_SPEF_DIR ?= $(BUILD_DIR)/signoff/$(or $(BUILD_NAME),dcu)/parasitics
WORST_SDC      ?= $(MODE_SDC_DIR)/dcu_func.sdc
WORST_COUNT    := 5
WORST_OUT      := $(DESIGN_BUILD)/worst_paths.txt
RELATIVE       := python3 $(ROOT)/scripts/relative_paths.py --build $(BUILD_DIR)

# The kit's libraries of a corner with the product's macro
worst_libs = $(call corner_libs,$(1))

.PHONY: worst-paths

worst-paths:
	@for file in $(WORST_NETLIST) $(WORST_SPEF_DIR)/SS.spef $(WORST_SPEF_DIR)/FF.spef; do \
	  [ -r $$file ] || { echo "FAIL  worst-paths: $$file is missing" | $(RELATIVE); exit 1; }; done
	@mkdir -p $(DESIGN_BUILD); rm -f $(WORST_OUT); \
	echo "# Worst paths of $(or $(PRODUCT),dcu) by make worst-paths (flow/worst_paths.tcl), mode func, on sign-off's parasitics" > $(WORST_OUT); \
	for run in "setup SS" "hold FF"; do set -- $$run; \
	  log=$(DESIGN_BUILD)/worst_paths_$$2.log; \
	  LIBRARIES="$(call worst_libs,$$2)" NETLIST=$(WORST_NETLIST) SPEF=$(WORST_SPEF_DIR)/$$2.spef MODE_SDC=$(WORST_SDC) \
	    CHECK=$$1 CORNER=$$2 COUNT=$(WORST_COUNT) sta -no_init -no_splash -exit $(ROOT)/flow/worst_paths.tcl > $$log 2>&1; \
	  status=$$?; rows=$$(grep -cE "^$$1 +$$2 " $$log); \
	  if [ $$status -ne 0 ] || [ $$rows -ne $(WORST_COUNT) ]; then \
	    echo "FAIL  worst-paths: $$1 at $$2 gave $$rows of $(WORST_COUNT) paths, exit $$status, see $$log" | $(RELATIVE); exit 1; fi; \
	  grep -E "^(check|$$1 +$$2 )" $$log >> $(WORST_OUT); \
	done
	@$(RELATIVE) < $(WORST_OUT)
