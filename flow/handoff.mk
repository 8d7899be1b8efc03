# ==============================================================================
# handoff.mk : views of the final layout for chip integration
# ==============================================================================
# Every view is made from the saved results of `make final`, which this file
# never runs, and is read back before the target passes.

# Release 3.0 hands off build/handoff/dcu.*. Another product's views carry
# its name and stand in a folder of their own.
HANDOFF_NAME      := $(or $(BUILD_NAME),dcu)
HANDOFF_DIR       := $(BUILD_DIR)/handoff$(if $(filter-out dcu,$(HANDOFF_NAME)),_$(HANDOFF_NAME))
HANDOFF_BASE      := $(HANDOFF_DIR)/$(HANDOFF_NAME)
HANDOFF_WORK      := $(DESIGN_BUILD)/handoff
SELFTEST_DIR      := $(HANDOFF_WORK)/selftest
MODE_SDC_DIR      ?= $(ROOT)/constraints
VIEW_CORNERS      := SS TT FF
FINAL_FILES       := $(addprefix $(FINAL).,gds v spef odb def)
LAYER_MAP         := $(PLATFORM_HOME)/KLayout/asap7.lyt
TECH_LEF          := $(PLATFORM_HOME)/lef/asap7_tech_1x_201209.lef
PORTS_FILE        := $(HANDOFF_WORK)/ports_func.txt
PYTHON_EXE        ?= python3

# Every loaded net of the final layout has parasitics (run r11), so none may
# be missing from the SPEF.
UNANNOTATED_LIMIT := 0

# The block's report gives three decimals and the model two, and the chip
# timer reads the model between its slew index points. In run r14 that left
# at most 0.9 ps between the two (setup at SS, 0.6 ps for hold at FF), so
# 1.5 ps is allowed.
PORT_ARC_TOLERANCE := 1.5

STA_SHELL      = sta -no_init -no_splash -exit -threads $(VIEW_THREADS)
OPENROAD_SHELL = openroad -exit -no_init -threads $(VIEW_THREADS)

# $(call corner_libs,CORNER): the kit's libraries of one corner, as in
# SYNTH_LIBS, and the product's macro. The macro has a typical view only,
# which serves every corner.
corner_libs = $(foreach vt,LVT SLVT,$(addprefix $(PLATFORM_HOME)/lib/NLDM/asap7sc7p5t_, \
                SEQ_$(vt)_$(1)_nldm_220123.lib INVBUF_$(vt)_$(1)_nldm_220122.lib.gz \
                SIMPLE_$(vt)_$(1)_nldm_211120.lib.gz AO_$(vt)_$(1)_nldm_211120.lib.gz \
                OA_$(vt)_$(1)_nldm_211120.lib.gz)) \
              $(PLATFORM_HOME)/lib/NLDM/$(MACRO_MASTER).lib

# The checks know release 3.0 (dcu with eleven fakeram_256x64) without
# being told, so that its commands stay as released. Another product names
# its views and its macro, and the GDS check its count of macros.
MACRO_COUNT_dcu_m128 := 21
MACRO_COUNT_dcu_eco  := 11

# The derivative's bank map (knot index to half, row and bit) goes with its
# views; release 3.0 hands off as released, with doc/bank_map.rst beside it.
BANK_MAP_dcu_m128 := $(ROOT)/doc/bank_map_m128.rst
BANK_MAP_dcu_eco  := $(ROOT)/doc/bank_map.rst

ifneq ($(HANDOFF_NAME),dcu)
PRODUCT_GDS      := $(MACRO_MASTER) $(MACRO_COUNT_$(HANDOFF_NAME))
PRODUCT_NETLIST  := $(if $(filter dcu_eco,$(HANDOFF_NAME)),,DCU_MACRO=$(MACRO_MASTER))
PRODUCT_MANIFEST := $(HANDOFF_NAME) $(MACRO_MASTER) $(patsubst $(ROOT)/%,%,$(MODE_SDC_DIR))
endif

# $(call need_final): stop unless the final layout is there
need_final = @for file in $(FINAL_FILES); do \
  [ -r $$file ] || { echo "handoff: $$file is missing, run make final first"; exit 1; }; done

# $(call verdict,LOG,PASS): after a check, its PASS lines into PASS, or fail
# on an exit status, a FAIL line or no PASS line
verdict = status=$$?; grep -E '^(PASS|FAIL)' $(1); \
  if [ $$status -ne 0 ] || grep -q '^FAIL' $(1) || ! grep -q '^PASS' $(1); then \
    echo "handoff: check failed, see $(1)"; exit 1; fi; \
  grep '^PASS' $(1) > $(2)

# $(call port_verdict,LOG,PASS): as verdict for the port-arc checks, but an
# arc whose miss stands in signoff/pending as handoff/port_arcs/PORT/EDGE
# (dcu_m128/handoff/port_arcs/PORT/EDGE for the derivative) is reported
# open, and its check passes on with the open lines.
PENDING_PREFIX := $(if $(filter-out dcu,$(HANDOFF_NAME)),$(HANDOFF_NAME)/)
port_verdict = status=$$?; grep -E '^(PASS|FAIL)' $(1); \
  if [ $$status -eq 0 ] && ! grep -q '^FAIL' $(1) && grep -q '^PASS' $(1); then grep '^PASS' $(1) > $(2); \
  else unlisted=0; for key in $$(awk '/^FAIL/ {sub(":", "", $$4); print $$2 "/" $$3 "/" $$4}' $(1)); do \
    grep -q "^$(PENDING_PREFIX)$$key[[:space:]]" $(ROOT)/signoff/pending || unlisted=1; done; \
    if [ $$unlisted -ne 0 ] || ! grep -q '^FAIL' $(1); then echo "handoff: check failed, see $(1)"; exit 1; fi; \
    grep '^FAIL' $(1) | sed 's/^FAIL/OPEN/' | tee $(2); fi

HANDOFF_VIEWS  := $(addprefix $(HANDOFF_BASE),.gds .lef .v .spef _func.sdc _shift.sdc) \
                  $(foreach corner,$(VIEW_CORNERS),$(HANDOFF_BASE)_$(corner).lib)
HANDOFF_CHECKS := $(addprefix $(HANDOFF_WORK)/,gds.pass lef.pass views.pass netlist_func.pass netlist_shift.pass \
                    port_setup.pass port_hold.pass) \
                  $(foreach corner,$(VIEW_CORNERS),$(HANDOFF_WORK)/liberty_$(corner).pass)

# Stamps and references that only pattern rules name, kept between runs
.SECONDARY: $(foreach mode,func shift,$(HANDOFF_WORK)/$(mode).reference \
              $(addprefix $(STAMPS)/handoff_,reference_$(mode).hash sdc_$(mode).hash check_netlist_$(mode).hash)) \
            $(foreach corner,$(VIEW_CORNERS),$(HANDOFF_WORK)/$(HANDOFF_NAME)_$(corner).raw.lib \
              $(addprefix $(STAMPS)/handoff_,lib_$(corner).hash check_liberty_$(corner).hash)) \
            $(STAMPS)/handoff_port_report_SS.hash $(STAMPS)/handoff_port_report_FF.hash

.PHONY: handoff-layout handoff-views handoff-selftest readme-picture pin-table pin-compare

# The views and the checks' self-test, with the scan chain report of the
# layout, the pin table and the derivative's bank map beside them, and the
# pins compared with release 1.1 (and with release 3.0 for dcu_m128).
.PHONY: handoff

# With a change in eco/, the hand-off of dcu is that of the change's layout
# (make eco-handoff in flow/eco.mk).
handoff:
	$(MAKE) --no-print-directory -C $(ROOT) $(if $(and $(ECO_PATCHES),$(filter dcu,$(HANDOFF_NAME))),eco-handoff,handoff-layout)

handoff-layout: handoff-views handoff-selftest pin-compare
	cp $(FLOW_REPORTS)/scan_chains.tsv $(HANDOFF_BASE)_scan_chains.tsv
	cp $(PIN_COMPARE)/pin_table.rst $(HANDOFF_BASE)_pin_table.rst
	$(if $(BANK_MAP_$(HANDOFF_NAME)),cp $(BANK_MAP_$(HANDOFF_NAME)) $(HANDOFF_BASE)_bank_map.rst)

# ------------------------------------------------------------------------------
# Pins against release 1.1
# ------------------------------------------------------------------------------
# Release 3.0 has a new outline, so the pins have new positions, but every
# edge keeps the pins of release 1.1 in their 1.1 order, each with its layer
# and size (tests/cases/pin_positions_1_1.tcl, written from the 1.1 layout
# of run r25). The pin table of the final layout stands beside the views.
# dcu_m128 is a drop-in for 3.0, and the same command holds a DEF with its
# macro to the 3.0 positions as well (tests/cases/pin_positions_3_0.tcl).
PIN_REFERENCE := $(ROOT)/tests/cases/pin_positions_1_1.tcl
PIN_COMPARE   := $(HANDOFF_WORK)/pins

pin-compare: $(FINAL).def $(FINAL).v
	rm -rf $(PIN_COMPARE)
	mkdir -p $(PIN_COMPARE)
	$(PYTHON_EXE) $(ROOT)/flow/pin_table.py $(FINAL).def $(FINAL).v $(PIN_COMPARE)/pin_table.rst --run compared
	python3 $(ROOT)/flow/pin_positions.py order $(FINAL).def $(PIN_REFERENCE)

handoff-views: $(HANDOFF_DIR)/manifest.txt

# ------------------------------------------------------------------------------
# Read-back commands, shared by the checks and their self-test
# ------------------------------------------------------------------------------
# $(call check_gds,GDS,LOG)
check_gds = $(PYTHON_EXE) $(ROOT)/flow/check_gds.py $(1) $(FINAL).def$(if $(PRODUCT_GDS), $(PRODUCT_GDS)) > $(2) 2>&1

# $(call check_lef,LEF,LOG)
check_lef = TECH_LEF=$(TECH_LEF) LEF=$(1) DEF=$(FINAL).def PORTS=$(PORTS_FILE) \
  $(OPENROAD_SHELL) $(ROOT)/flow/check_lef.tcl > $(2) 2>&1

# $(call check_views,LEF,GDS,LOG)
check_views = $(PYTHON_EXE) $(ROOT)/flow/check_views_agree.py $(1) $(FINAL).def $(2) $(LAYER_MAP) > $(3) 2>&1

# $(call check_netlist,NETLIST,SPEF,SDC,LOG[,PORTS])
check_netlist = LIBS="$(call corner_libs,SS)" NETLIST=$(1) SPEF=$(2) SDC=$(3) \
  UNANNOTATED_LIMIT=$(UNANNOTATED_LIMIT) $(if $(5),PORTS=$(5)) \
  $(if $(PRODUCT_NETLIST),$(PRODUCT_NETLIST) )$(STA_SHELL) $(ROOT)/flow/check_netlist.tcl > $(4) 2>&1

# $(call check_liberty,LIB,CORNER,LOG)
check_liberty = LIB=$(1) CORNER=$(2) KIT_LIB=$(firstword $(call corner_libs,$(2))) PORTS=$(PORTS_FILE) \
  REFERENCE=$(HANDOFF_WORK)/func.reference $(STA_SHELL) $(ROOT)/flow/check_liberty.tcl > $(3) 2>&1

# $(call check_port_arcs,LIB,CORNER,LOG): setup at SS, hold at FF
check_port_arcs = MODEL=$(1) ARCS=$(HANDOFF_WORK)/port_arcs_$(2).txt PATH_DELAY=$(PATH_DELAY_$(2)) \
  PORTS=$(PORTS_FILE) CHIP_NETLIST=$(basename $(3)).chip.v TOLERANCE=$(PORT_ARC_TOLERANCE) \
  $(STA_SHELL) $(ROOT)/flow/check_port_models.tcl > $(3) 2>&1
PATH_DELAY_SS := max
PATH_DELAY_FF := min

# ------------------------------------------------------------------------------
# Copies: GDS, netlist and parasitics
# ------------------------------------------------------------------------------
# The SPEF is the flow's extraction of the final layout. The platform has one
# set of extraction rules, so one file serves every corner.
$(STAMPS)/handoff_copy_%.hash: FORCE
	$(call need_final)
	$(call hash_inputs,$@,$(FINAL).$*)

$(HANDOFF_BASE).gds: $(STAMPS)/handoff_copy_gds.hash
	mkdir -p $(dir $@)
	cp $(FINAL).gds $@

$(HANDOFF_BASE).v: $(STAMPS)/handoff_copy_v.hash
	mkdir -p $(dir $@)
	cp $(FINAL).v $@

$(HANDOFF_BASE).spef: $(STAMPS)/handoff_copy_spef.hash
	mkdir -p $(dir $@)
	cp $(FINAL).spef $@

# ------------------------------------------------------------------------------
# Sign-off constraints, self-contained
# ------------------------------------------------------------------------------
# Each mode is read as sign-off reads it, with every corner loaded, and the
# register pin that at_mean_arrival picks for each clock is written out. The
# mode files are the product's own (MODE_SDC_DIR).
$(STAMPS)/handoff_reference_%.hash: FORCE $(HANDOFF_BASE).v $(HANDOFF_BASE).spef
	$(call hash_inputs,$@,$(HANDOFF_BASE).v $(HANDOFF_BASE).spef $(CONSTRAINTS) \
	  $(ROOT)/flow/clock_reference.tcl $(BUILD_DIR)/stamps/platform.hash)

$(HANDOFF_WORK)/%.reference: $(STAMPS)/handoff_reference_%.hash
	mkdir -p $(dir $@)
	CORNERS="$(VIEW_CORNERS)" $(foreach corner,$(VIEW_CORNERS),LIBS_$(corner)="$(call corner_libs,$(corner))") \
	  NETLIST=$(HANDOFF_BASE).v SPEF=$(HANDOFF_BASE).spef MODE_SDC=$(MODE_SDC_DIR)/dcu_$*.sdc OUT=$@ \
	  $(STA_SHELL) $(ROOT)/flow/clock_reference.tcl > $(HANDOFF_WORK)/$*_reference.log 2>&1 \
	  || { tail -n 5 $(HANDOFF_WORK)/$*_reference.log; exit 1; }
	cat $@

$(STAMPS)/handoff_sdc_%.hash: FORCE $(HANDOFF_WORK)/%.reference
	$(call hash_inputs,$@,$(HANDOFF_WORK)/$*.reference $(CONSTRAINTS) $(ROOT)/flow/inline_sdc.tcl)

$(HANDOFF_BASE)_%.sdc: $(STAMPS)/handoff_sdc_%.hash
	tclsh $(ROOT)/flow/inline_sdc.tcl $(MODE_SDC_DIR)/dcu_$*.sdc $(HANDOFF_WORK)/$*.reference $@

# The timing views take the func constraints without set_driving_cell, since
# the model would count the clock port's driver into every arc, and the
# driver's cell would come from whichever library the session holds.
$(HANDOFF_WORK)/views.sdc: $(HANDOFF_BASE)_func.sdc
	mkdir -p $(dir $@)
	grep -v -E '^\s*set_driving_cell\b' $< > $@
	! grep -n -E '^[^#]*set_driving_cell' $@

# ------------------------------------------------------------------------------
# Timing views, one corner a session
# ------------------------------------------------------------------------------
# With several corners loaded, the fast view would get the slow corner's
# clock-to-output. Each session reads only its own corner's libraries, and
# the Liberty check holds the view's clock insertion to that corner.
$(STAMPS)/handoff_lib_%.hash: FORCE $(HANDOFF_WORK)/views.sdc $(HANDOFF_BASE).spef
	$(call hash_inputs,$@,$(HANDOFF_WORK)/views.sdc $(HANDOFF_BASE).spef $(FINAL).odb \
	  $(ROOT)/flow/timing_view.tcl $(VIEW_SETTINGS) $(BUILD_DIR)/stamps/platform.hash)

$(HANDOFF_WORK)/$(HANDOFF_NAME)_%.raw.lib: $(STAMPS)/handoff_lib_%.hash
	mkdir -p $(dir $@)
	LIBS="$(call corner_libs,$*)" ODB=$(FINAL).odb SPEF=$(HANDOFF_BASE).spef VIEW_SETTINGS=$(VIEW_SETTINGS) \
	  VIEW_SDC=$(HANDOFF_WORK)/views.sdc CORNER=$* OUT=$@ \
	  $(VIEW_SHELL) $(ROOT)/flow/timing_view.tcl > $(HANDOFF_WORK)/lib_$*.log 2>&1 \
	  || { tail -n 5 $(HANDOFF_WORK)/lib_$*.log; exit 1; }

$(HANDOFF_BASE)_%.lib: $(HANDOFF_WORK)/$(HANDOFF_NAME)_%.raw.lib $(ROOT)/flow/derate_outputs.tcl
	mkdir -p $(dir $@)
	tclsh $(ROOT)/flow/derate_outputs.tcl $< $(HANDOFF_WORK)/views.sdc $@

# ------------------------------------------------------------------------------
# Abstract
# ------------------------------------------------------------------------------
$(STAMPS)/handoff_lef.hash: FORCE
	$(call need_final)
	$(call hash_inputs,$@,$(FINAL).odb $(ROOT)/flow/abstract.tcl)

$(HANDOFF_BASE).lef: $(STAMPS)/handoff_lef.hash
	mkdir -p $(dir $@) $(HANDOFF_WORK)
	ODB=$(FINAL).odb OUT=$@ $(VIEW_SHELL) $(ROOT)/flow/abstract.tcl > $(HANDOFF_WORK)/lef.log 2>&1 \
	  || { tail -n 5 $(HANDOFF_WORK)/lef.log; exit 1; }

# ------------------------------------------------------------------------------
# Read-back checks
# ------------------------------------------------------------------------------
# The netlist check of func also lists the ports, with the clocks of their
# timed paths, that the LEF, Liberty and port checks hold the views to.
$(STAMPS)/handoff_check_netlist_%.hash: FORCE $(HANDOFF_BASE).v $(HANDOFF_BASE).spef $(HANDOFF_BASE)_%.sdc
	$(call hash_inputs,$@,$(HANDOFF_BASE).v $(HANDOFF_BASE).spef $(HANDOFF_BASE)_$*.sdc \
	  $(ROOT)/flow/check_netlist.tcl $(BUILD_DIR)/stamps/platform.hash)

$(HANDOFF_WORK)/netlist_%.pass: $(STAMPS)/handoff_check_netlist_%.hash
	mkdir -p $(dir $@)
	@$(call check_netlist,$(HANDOFF_BASE).v,$(HANDOFF_BASE).spef,$(HANDOFF_BASE)_$*.sdc,$(HANDOFF_WORK)/netlist_$*.log,$(if $(filter func,$*),$(PORTS_FILE))); \
	  $(call verdict,$(HANDOFF_WORK)/netlist_$*.log,$@)

$(STAMPS)/handoff_check_liberty_%.hash: FORCE $(HANDOFF_BASE)_%.lib $(HANDOFF_WORK)/netlist_func.pass $(HANDOFF_WORK)/func.reference
	$(call hash_inputs,$@,$(HANDOFF_BASE)_$*.lib $(PORTS_FILE) $(HANDOFF_WORK)/func.reference $(ROOT)/flow/check_liberty.tcl)

$(HANDOFF_WORK)/liberty_%.pass: $(STAMPS)/handoff_check_liberty_%.hash
	@$(call check_liberty,$(HANDOFF_BASE)_$*.lib,$*,$(HANDOFF_WORK)/liberty_$*.log); \
	  $(call verdict,$(HANDOFF_WORK)/liberty_$*.log,$@)

$(STAMPS)/handoff_check_lef.hash: FORCE $(HANDOFF_BASE).lef $(HANDOFF_WORK)/netlist_func.pass
	$(call hash_inputs,$@,$(HANDOFF_BASE).lef $(FINAL).def $(PORTS_FILE) $(ROOT)/flow/check_lef.tcl)

$(HANDOFF_WORK)/lef.pass: $(STAMPS)/handoff_check_lef.hash
	@$(call check_lef,$(HANDOFF_BASE).lef,$(HANDOFF_WORK)/lef_check.log); \
	  $(call verdict,$(HANDOFF_WORK)/lef_check.log,$@)

$(STAMPS)/handoff_check_gds.hash: FORCE $(HANDOFF_BASE).gds
	$(call hash_inputs,$@,$(HANDOFF_BASE).gds $(FINAL).def $(ROOT)/flow/check_gds.py)

$(HANDOFF_WORK)/gds.pass: $(STAMPS)/handoff_check_gds.hash
	mkdir -p $(dir $@)
	@$(call check_gds,$(HANDOFF_BASE).gds,$(HANDOFF_WORK)/gds_check.log); \
	  $(call verdict,$(HANDOFF_WORK)/gds_check.log,$@)

# Outline, pin names, layers and shapes of the LEF and the GDS against the DEF
$(STAMPS)/handoff_check_views.hash: FORCE $(HANDOFF_BASE).lef $(HANDOFF_BASE).gds
	$(call hash_inputs,$@,$(HANDOFF_BASE).lef $(HANDOFF_BASE).gds $(FINAL).def $(ROOT)/flow/check_views_agree.py)

$(HANDOFF_WORK)/views.pass: $(STAMPS)/handoff_check_views.hash
	mkdir -p $(dir $@)
	@$(call check_views,$(HANDOFF_BASE).lef,$(HANDOFF_BASE).gds,$(HANDOFF_WORK)/views_check.log); \
	  $(call verdict,$(HANDOFF_WORK)/views_check.log,$@)

# ------------------------------------------------------------------------------
# Port arcs of the models against the block's own report
# ------------------------------------------------------------------------------
# The block is timed with the hand-off func SDC, drivers and derates included,
# for setup at SS and for hold at FF. For the worst input and output of each
# interface the model's check or clock-to-output arc must give the same time.
$(STAMPS)/handoff_port_report_%.hash: FORCE $(HANDOFF_BASE).v $(HANDOFF_BASE).spef $(HANDOFF_BASE)_func.sdc
	$(call hash_inputs,$@,$(HANDOFF_BASE).v $(HANDOFF_BASE).spef $(HANDOFF_BASE)_func.sdc \
	  $(ROOT)/flow/report_port_arcs.tcl $(BUILD_DIR)/stamps/platform.hash)

$(HANDOFF_WORK)/port_arcs_%.txt: $(STAMPS)/handoff_port_report_%.hash
	mkdir -p $(dir $@)
	LIBS="$(call corner_libs,$*)" NETLIST=$(HANDOFF_BASE).v SPEF=$(HANDOFF_BASE).spef \
	  SDC=$(HANDOFF_BASE)_func.sdc PATH_DELAY=$(PATH_DELAY_$*) OUT=$@ $(STA_SHELL) $(ROOT)/flow/report_port_arcs.tcl \
	  > $(HANDOFF_WORK)/port_report_$*.log 2>&1 || { tail -n 5 $(HANDOFF_WORK)/port_report_$*.log; exit 1; }

$(HANDOFF_WORK)/port_setup.pass: $(HANDOFF_BASE)_SS.lib $(HANDOFF_WORK)/port_arcs_SS.txt \
                                 $(HANDOFF_WORK)/netlist_func.pass $(ROOT)/flow/check_port_models.tcl
	@$(call check_port_arcs,$(HANDOFF_BASE)_SS.lib,SS,$(HANDOFF_WORK)/port_setup.log); \
	  status=$$?; grep -v -E '^(PASS|FAIL)' $(HANDOFF_WORK)/port_setup.log; (exit $$status); \
	  $(call port_verdict,$(HANDOFF_WORK)/port_setup.log,$@)

$(HANDOFF_WORK)/port_hold.pass: $(HANDOFF_BASE)_FF.lib $(HANDOFF_WORK)/port_arcs_FF.txt \
                                $(HANDOFF_WORK)/netlist_func.pass $(ROOT)/flow/check_port_models.tcl
	@$(call check_port_arcs,$(HANDOFF_BASE)_FF.lib,FF,$(HANDOFF_WORK)/port_hold.log); \
	  status=$$?; grep -v -E '^(PASS|FAIL)' $(HANDOFF_WORK)/port_hold.log; (exit $$status); \
	  $(call port_verdict,$(HANDOFF_WORK)/port_hold.log,$@)

# ------------------------------------------------------------------------------
# Manifest
# ------------------------------------------------------------------------------
$(HANDOFF_DIR)/manifest.txt: $(HANDOFF_VIEWS) $(HANDOFF_CHECKS) $(ROOT)/flow/manifest.tcl
	tclsh $(ROOT)/flow/manifest.tcl $(HANDOFF_DIR) $(HANDOFF_WORK) "$(VIEW_CORNERS)"$(if $(PRODUCT_MANIFEST), $(PRODUCT_MANIFEST)) > $@
	cat $@

# ------------------------------------------------------------------------------
# Self-test: each check fails on a faulty copy of its view
# ------------------------------------------------------------------------------
# Every case copies one view with one fault (flow/mutate_view.py), runs the
# check as make handoff runs it, and passes only if the check failed with a
# FAIL line that names the fault. A crash or a missing tool without that line
# fails the case.
MUTATE = $(PYTHON_EXE) $(ROOT)/flow/mutate_view.py

# $(call expect_failure,CASE,LOG,PATTERN)
expect_failure = status=$$?; line=$$(grep -m 1 -E '^FAIL.*($(3))' $(2)); \
  if [ $$status -eq 0 ] || [ -z "$$line" ]; then \
    echo "FAIL  selftest/$(1)  the check did not fail on the fault, see $(2)"; exit 1; fi; \
  echo "PASS  selftest/$(1)  $$(cat $(SELFTEST_DIR)/$(1).fault)" > $(SELFTEST_DIR)/$(1).pass; \
  echo "      $$line" >> $(SELFTEST_DIR)/$(1).pass; cat $(SELFTEST_DIR)/$(1).pass

SELFTEST_CASES := lef_missing_pin lef_outline gds_outline views_lef_outline views_pin_moved views_gds_pin \
                  liberty_dropped_arc liberty_other_corner port_arcs_late_setup port_arcs_early_outputs \
                  sdc_unmatched sdc_outside netlist_macro netlist_scan spef_net

handoff-selftest: $(SELFTEST_DIR)/results.txt

$(SELFTEST_DIR)/results.txt: $(addprefix $(SELFTEST_DIR)/,$(addsuffix .pass,$(SELFTEST_CASES)))
	cat $^ > $@
	@echo "handoff-selftest: $(words $^) checks failed on their faulty views, as they must"

$(SELFTEST_DIR)/.ready: $(HANDOFF_DIR)/manifest.txt
	rm -rf $(SELFTEST_DIR)
	mkdir -p $(SELFTEST_DIR)
	touch $@

# LEF: a signal pin removed, and the outline made 1 um higher
$(SELFTEST_DIR)/lef_missing_pin.pass: $(SELFTEST_DIR)/.ready
	$(MUTATE) lef_missing_pin $(HANDOFF_BASE).lef $(SELFTEST_DIR)/lef_missing_pin.lef > $(SELFTEST_DIR)/lef_missing_pin.fault
	@$(call check_lef,$(SELFTEST_DIR)/lef_missing_pin.lef,$(SELFTEST_DIR)/lef_missing_pin.log); \
	  $(call expect_failure,lef_missing_pin,$(SELFTEST_DIR)/lef_missing_pin.log,without a pin)

$(SELFTEST_DIR)/lef_outline.pass: $(SELFTEST_DIR)/.ready
	$(MUTATE) lef_outline $(HANDOFF_BASE).lef $(SELFTEST_DIR)/lef_outline.lef > $(SELFTEST_DIR)/lef_outline.fault
	@$(call check_lef,$(SELFTEST_DIR)/lef_outline.lef,$(SELFTEST_DIR)/lef_outline.log); \
	  $(call expect_failure,lef_outline,$(SELFTEST_DIR)/lef_outline.log,size .* die)

# GDS: a boundary shape beyond the outline
$(SELFTEST_DIR)/gds_outline.pass: $(SELFTEST_DIR)/.ready
	$(MUTATE) gds_outline $(HANDOFF_BASE).gds $(SELFTEST_DIR)/gds_outline.gds > $(SELFTEST_DIR)/gds_outline.fault
	@$(call check_gds,$(SELFTEST_DIR)/gds_outline.gds,$(SELFTEST_DIR)/gds_outline.log); \
	  $(call expect_failure,gds_outline,$(SELFTEST_DIR)/gds_outline.log,outline)

# Views against the DEF: outline, one moved pin, one pin shape missing
$(SELFTEST_DIR)/views_lef_outline.pass: $(SELFTEST_DIR)/lef_outline.pass
	cp $(SELFTEST_DIR)/lef_outline.fault $(SELFTEST_DIR)/views_lef_outline.fault
	@$(call check_views,$(SELFTEST_DIR)/lef_outline.lef,$(HANDOFF_BASE).gds,$(SELFTEST_DIR)/views_lef_outline.log); \
	  $(call expect_failure,views_lef_outline,$(SELFTEST_DIR)/views_lef_outline.log,LEF size)

$(SELFTEST_DIR)/views_pin_moved.pass: $(SELFTEST_DIR)/.ready
	$(MUTATE) lef_pin_moved $(HANDOFF_BASE).lef $(SELFTEST_DIR)/views_pin_moved.lef > $(SELFTEST_DIR)/views_pin_moved.fault
	@$(call check_views,$(SELFTEST_DIR)/views_pin_moved.lef,$(HANDOFF_BASE).gds,$(SELFTEST_DIR)/views_pin_moved.log); \
	  $(call expect_failure,views_pin_moved,$(SELFTEST_DIR)/views_pin_moved.log,other shapes in LEF and DEF)

$(SELFTEST_DIR)/views_gds_pin.pass: $(SELFTEST_DIR)/.ready
	$(MUTATE) gds_pin $(HANDOFF_BASE).gds $(SELFTEST_DIR)/views_gds_pin.gds > $(SELFTEST_DIR)/views_gds_pin.fault
	@$(call check_views,$(HANDOFF_BASE).lef,$(SELFTEST_DIR)/views_gds_pin.gds,$(SELFTEST_DIR)/views_gds_pin.log); \
	  $(call expect_failure,views_gds_pin,$(SELFTEST_DIR)/views_gds_pin.log,missing from the GDS)

# Liberty: a setup arc dropped, the slow view labelled fast, setup 10 ps late,
# and fast clock-to-output 5 % late, as a view without the early derate
$(SELFTEST_DIR)/liberty_dropped_arc.pass: $(SELFTEST_DIR)/.ready
	$(MUTATE) liberty_dropped_arc $(HANDOFF_BASE)_SS.lib $(SELFTEST_DIR)/$(HANDOFF_NAME)_SS.lib > $(SELFTEST_DIR)/liberty_dropped_arc.fault
	@$(call check_liberty,$(SELFTEST_DIR)/$(HANDOFF_NAME)_SS.lib,SS,$(SELFTEST_DIR)/liberty_dropped_arc.log); \
	  $(call expect_failure,liberty_dropped_arc,$(SELFTEST_DIR)/liberty_dropped_arc.log,arcs of timed block paths missing)

$(SELFTEST_DIR)/liberty_other_corner.pass: $(SELFTEST_DIR)/.ready
	$(MUTATE) liberty_other_corner $(HANDOFF_BASE)_SS.lib $(SELFTEST_DIR)/$(HANDOFF_NAME)_FF.lib \
	  FF,$(firstword $(call corner_libs,FF)) > $(SELFTEST_DIR)/liberty_other_corner.fault
	@$(call check_liberty,$(SELFTEST_DIR)/$(HANDOFF_NAME)_FF.lib,FF,$(SELFTEST_DIR)/liberty_other_corner.log); \
	  $(call expect_failure,liberty_other_corner,$(SELFTEST_DIR)/liberty_other_corner.log,clock insertion)

$(SELFTEST_DIR)/port_arcs_late_setup.pass: $(SELFTEST_DIR)/.ready
	$(MUTATE) liberty_late_setup $(HANDOFF_BASE)_SS.lib $(SELFTEST_DIR)/late_SS.lib 10 > $(SELFTEST_DIR)/port_arcs_late_setup.fault
	@$(call check_port_arcs,$(SELFTEST_DIR)/late_SS.lib,SS,$(SELFTEST_DIR)/port_arcs_late_setup.log); \
	  $(call expect_failure,port_arcs_late_setup,$(SELFTEST_DIR)/port_arcs_late_setup.log,beyond)

$(SELFTEST_DIR)/port_arcs_early_outputs.pass: $(SELFTEST_DIR)/.ready
	$(MUTATE) liberty_early_outputs $(HANDOFF_BASE)_FF.lib $(SELFTEST_DIR)/early_FF.lib 1.05 > $(SELFTEST_DIR)/port_arcs_early_outputs.fault
	@$(call check_port_arcs,$(SELFTEST_DIR)/early_FF.lib,FF,$(SELFTEST_DIR)/port_arcs_early_outputs.log); \
	  $(call expect_failure,port_arcs_early_outputs,$(SELFTEST_DIR)/port_arcs_early_outputs.log,beyond)

# SDC: a port pattern that matches nothing, and a line that reads another file
$(SELFTEST_DIR)/sdc_unmatched.pass: $(SELFTEST_DIR)/.ready
	$(MUTATE) sdc_unmatched $(HANDOFF_BASE)_func.sdc $(SELFTEST_DIR)/sdc_unmatched.sdc > $(SELFTEST_DIR)/sdc_unmatched.fault
	@$(call check_netlist,$(HANDOFF_BASE).v,$(HANDOFF_BASE).spef,$(SELFTEST_DIR)/sdc_unmatched.sdc,$(SELFTEST_DIR)/sdc_unmatched.log); \
	  $(call expect_failure,sdc_unmatched,$(SELFTEST_DIR)/sdc_unmatched.log,handoff/sdc .*Warning)

$(SELFTEST_DIR)/sdc_outside.pass: $(SELFTEST_DIR)/.ready
	$(MUTATE) sdc_outside $(HANDOFF_BASE)_func.sdc $(SELFTEST_DIR)/sdc_outside.sdc > $(SELFTEST_DIR)/sdc_outside.fault
	@$(call check_netlist,$(HANDOFF_BASE).v,$(HANDOFF_BASE).spef,$(SELFTEST_DIR)/sdc_outside.sdc,$(SELFTEST_DIR)/sdc_outside.log); \
	  $(call expect_failure,sdc_outside,$(SELFTEST_DIR)/sdc_outside.log,reaches outside itself)

# Netlist: a macro removed, a scan output cut; SPEF: one loaded net removed
$(SELFTEST_DIR)/netlist_macro.pass: $(SELFTEST_DIR)/.ready
	$(MUTATE) netlist_macro $(HANDOFF_BASE).v $(SELFTEST_DIR)/netlist_macro.v > $(SELFTEST_DIR)/netlist_macro.fault
	@$(call check_netlist,$(SELFTEST_DIR)/netlist_macro.v,$(HANDOFF_BASE).spef,$(HANDOFF_BASE)_func.sdc,$(SELFTEST_DIR)/netlist_macro.log); \
	  $(call expect_failure,netlist_macro,$(SELFTEST_DIR)/netlist_macro.log,$(MACRO_MASTER) instances)

$(SELFTEST_DIR)/netlist_scan.pass: $(SELFTEST_DIR)/.ready
	$(MUTATE) netlist_scan $(HANDOFF_BASE).v $(SELFTEST_DIR)/netlist_scan.v > $(SELFTEST_DIR)/netlist_scan.fault
	@$(call check_netlist,$(SELFTEST_DIR)/netlist_scan.v,$(HANDOFF_BASE).spef,$(HANDOFF_BASE)_func.sdc,$(SELFTEST_DIR)/netlist_scan.log); \
	  $(call expect_failure,netlist_scan,$(SELFTEST_DIR)/netlist_scan.log,scan ports not connected)

$(SELFTEST_DIR)/spef_net.pass: $(SELFTEST_DIR)/.ready
	$(MUTATE) spef_net $(HANDOFF_BASE).spef $(SELFTEST_DIR)/spef_net.spef > $(SELFTEST_DIR)/spef_net.fault
	@$(call check_netlist,$(HANDOFF_BASE).v,$(SELFTEST_DIR)/spef_net.spef,$(HANDOFF_BASE)_func.sdc,$(SELFTEST_DIR)/spef_net.log); \
	  $(call expect_failure,spef_net,$(SELFTEST_DIR)/spef_net.log,loaded nets without parasitics)

# ------------------------------------------------------------------------------
# README picture
# ------------------------------------------------------------------------------
# The PNG is committed, so it is reduced to a 128-color palette, which keeps
# it under 150 KB. runs/ keeps a copy beside the density map.
$(STAMPS)/readme_picture.hash: FORCE
	$(call need_final)
	$(call hash_inputs,$@,$(FINAL).def $(ROOT)/flow/readme_picture.tcl $(ROOT)/flow/png_palette.py)

# dcu_m128's picture is doc/layout_m128.png.
README_PICTURE := $(ROOT)/doc/layout$(if $(filter dcu,$(or $(PRODUCT),dcu)),,_m128).png

$(README_PICTURE): $(STAMPS)/readme_picture.hash
	QT_QPA_PLATFORM=offscreen PLATFORM_DIR=$(PLATFORM_HOME) DEF=$(FINAL).def IMAGE=$(DESIGN_BUILD)/readme_layout.png \
	  WIDTH=800 $(OPENROAD_SHELL) $(ROOT)/flow/readme_picture.tcl > $(DESIGN_BUILD)/readme_picture.log 2>&1 \
	  || { tail -n 5 $(DESIGN_BUILD)/readme_picture.log; exit 1; }
	$(PYTHON_EXE) $(ROOT)/flow/png_palette.py $(DESIGN_BUILD)/readme_layout.png $@ 128 \
	  "Generated by make readme-picture (flow/readme_picture.tcl, flow/png_palette.py) from 6_final.def"

$(ROOT)/runs/layout.png: $(ROOT)/doc/layout.png
	cp $< $@

readme-picture: $(README_PICTURE) $(if $(filter dcu,$(or $(PRODUCT),dcu)),$(ROOT)/runs/layout.png)

# ------------------------------------------------------------------------------
# Pin table of the integration notes
# ------------------------------------------------------------------------------
# The DEF and netlist are plain prerequisites without the flow's stamps, so
# the table never starts a layout run. RUN names the run whose layout is in
# the build, and the table quotes it.
PIN_TABLE := $(ROOT)/doc/pin_table.rst

pin-table: $(FINAL).def $(FINAL).v
	@[ -n "$(RUN)" ] || { echo "pin-table: name the run of the layout in the build, as in make pin-table RUN=r17"; exit 1; }
	$(PYTHON_EXE) $(ROOT)/flow/pin_table.py $(FINAL).def $(FINAL).v $(PIN_TABLE) --run $(RUN)
