# Release 1.4: the masked-over-threshold status bit, made in metal alone on the frozen release 1.3 layout
# The patches of eco/ apply to copies of the locked RTL, model and testbench under
# build/eco/src, which eco/design.json names. Nothing under rtl/, model/ or tb/ changes.
ECO_DIR := $(BUILD)/eco
ECO_SRC := $(ECO_DIR)/src
ECO_PATCHES := eco/rtl.patch $(wildcard eco/model.patch eco/tb.patch)
ECO_DESIGN := eco/design.json
ECO_SIGNOFF_CONFIG := signoff/$(TOP)_eco.toml
eco_list = $(shell python3 -c 'import json; print(" ".join(json.load(open("$(ECO_DESIGN)"))$(1)))')
ECO_RTL_FILES := $(call eco_list,["files"])

.PHONY: eco-src eco-lint eco-synth

# The copies are made in a folder of their own and replace the last ones only when they
# differ, so that targets that run side by side can all call this one.
eco-src:
	@mkdir -p $(ECO_DIR)
	@work=$$(mktemp -d $(ECO_DIR)/src.XXXXXX); \
	  cp -r rtl model tb $$work/; \
	  for patch_file in $(ECO_PATCHES); do \
	    patch -p1 --batch --forward --no-backup-if-mismatch -d $$work < $$patch_file > $$work.log 2>&1 \
	      || { cat $$work.log; rm -rf $$work $$work.log; echo "eco-src: $$patch_file does not apply"; exit 1; }; \
	  done; \
	  rm -f $$work.log; \
	  if diff -r -q $$work $(ECO_SRC) > /dev/null 2>&1; then rm -rf $$work; \
	  else rm -rf $(ECO_SRC) && mv $$work $(ECO_SRC); echo "eco-src: applied $(ECO_PATCHES)"; fi
	@echo "eco-src: patched copies in $(ECO_SRC)"

eco-lint: eco-src
	$(MAKE) --no-print-directory lint RTL_FILES="$(ECO_RTL_FILES)"

# Synthesis of the patched copy with the same script, the netlist that the ECO's equivalence proofs compare with
ECO_SYNTH_DIR := $(ECO_DIR)/synth
ECO_SYNTH := $(ECO_SYNTH_DIR)/$(TOP).v

eco-synth: eco-src
	$(MAKE) --no-print-directory SYNTH_DIR=$(ECO_SYNTH_DIR) RTL_FILES="$(ECO_RTL_FILES)" $(ECO_SYNTH)
