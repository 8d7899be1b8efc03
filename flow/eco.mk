# ==============================================================================
# eco.mk : revision 1.1 as a functional ECO on the routed layout
# ==============================================================================
# The released sources stay as they are. Revision 1.1 is the set of patches
# in eco/, applied to a copy in build/dcu_eco/source, which is synthesized on
# its own and then built into the routed 1.0 database by a scripted stage.

ECO_BUILD      := $(BUILD_DIR)/dcu_eco
ECO_SOURCE     := $(ECO_BUILD)/source
ECO_PATCHES    := $(sort $(wildcard $(ROOT)/eco/*.patch))
ECO_COPIED     := rtl tb model doc tests sim design.json
ECO_CONFIG     := signoff/dcu_eco.toml

.PHONY: eco-source eco-synth eco-model

# ------------------------------------------------------------------------------
# Patched copy
# ------------------------------------------------------------------------------
# design.json of the copy names its files from the project's root, where the
# sign-off command and the testbench run.
$(ECO_BUILD)/stamps/source.hash: FORCE
	$(call hash_inputs,$@,$(ECO_PATCHES) $(shell cd $(ROOT) && git ls-files $(ECO_COPIED) 2>/dev/null || find $(ECO_COPIED) -type f))

$(ECO_SOURCE)/design.json: $(ECO_BUILD)/stamps/source.hash
	rm -rf $(ECO_SOURCE)
	mkdir -p $(ECO_SOURCE)
	cd $(ROOT) && cp -r $(ECO_COPIED) $(ECO_SOURCE)/
	for patch in $(ECO_PATCHES); do \
	  patch -p1 --forward --no-backup-if-mismatch -s -d $(ECO_SOURCE) < $$patch || exit 1; \
	done
	python3 $(ROOT)/flow/eco_design.py $(ROOT) $(ECO_SOURCE)

eco-source: $(ECO_SOURCE)/design.json

eco-model: eco-source
	python3 $(ECO_SOURCE)/model/test_model.py

# ------------------------------------------------------------------------------
# Synthesis of the patched RTL, with the released recipe
# ------------------------------------------------------------------------------
ECO_RTL = $(addprefix $(ROOT)/,$(shell python3 -c 'import json; print(" ".join(json.load(open("$(ECO_SOURCE)/design.json"))["files"]))' 2>/dev/null))

eco-synth: eco-source
	$(MAKE) --no-print-directory -C $(ROOT) BUILD_NAME=dcu_eco RTL_FILES="$(ECO_RTL)" synth
