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

# The patch on the frozen release 1.3 database, made from its spare cells
# eco/masked_over.tcl connects the spares and routes the changed nets in metal;
# the ECO stage in its metal-only setting then judges the result against the
# release 1.3 final DEF, and the final database, GDS and netlist follow.
ECO_PNR := $(ECO_DIR)/pnr
ECO_START := $(PNR_DIR)/6_final
ECO_START_CHAINS := $(PNR_DIR)/scan_chains.txt

.PHONY: eco-layout eco-final

# Leave these rules out of the later stages' call on the ECO's folder, whose route rule names the same database
ifneq ($(PNR_DIR),$(ECO_PNR))
$(ECO_PNR)/patch.stamp: $(ECO_START).def $(ECO_START_CHAINS) eco/masked_over.tcl flow/incremental.tcl flow/extract.tcl \
    $(SDC) flow/settings.tcl flow/setup.tcl flow/wire_rc.tcl FORCE
	$(call stamp,$(TOOL_VERSIONS) METAL_ROUTE_OPTIONS=$(METAL_ROUTE_OPTIONS) ECO_PATCH_HOLD_MARGIN=$(ECO_PATCH_HOLD_MARGIN))

$(ECO_PNR)/4_route.odb $(ECO_PNR)/scan_chains.txt &: $(ECO_PNR)/patch.stamp
	@echo "eco-layout: patching $(ECO_START).odb from its spare cells"
	@rm -f $@ $(ECO_PNR)/scan_chains.txt
	PNR_DIR=$(ECO_PNR) SDC_FILE=$(SDC) ECO_START=$(ECO_START).odb ECO_START_CHAINS=$(ECO_START_CHAINS) \
	  $(call layout,eco/masked_over.tcl,$(ECO_PNR)/4_patch.log)
	@test -s $@ && test -s $(ECO_PNR)/scan_chains.txt
endif

eco-layout: $(ECO_PNR)/4_route.odb

# The patch script's hold repair with spare delay cells. With the hold margin of its
# endpoints raised to 0.2 ns, the scan hop after the flag (0.131 ns) must be mended by a
# spare delay cell and the patch must pass; raised to 2 ns, no spare within reach can
# mend the misses, and the patch must stop and write no database.
ECO_PATCH_HOLD_MARGIN ?=
export ECO_PATCH_HOLD_MARGIN
ECO_HOLD_DIR := $(ECO_DIR)/hold
patch_run = PNR_DIR=$(1) SDC_FILE=$(SDC) ECO_START=$(ECO_START).odb ECO_START_CHAINS=$(ECO_START_CHAINS) \
  ECO_PATCH_HOLD_MARGIN=$(2) $(call layout,eco/masked_over.tcl,$(1)/4_patch.log)

.PHONY: eco-patch-hold eco-patch-hold-bad
eco-patch-hold: $(ECO_START).def
	@rm -rf $(ECO_HOLD_DIR)/repair && mkdir -p $(ECO_HOLD_DIR)/repair
	$(call patch_run,$(ECO_HOLD_DIR)/repair,0.2) > $(ECO_HOLD_DIR)/repair/make.log 2>&1 \
	  || { tail -20 $(ECO_HOLD_DIR)/repair/4_patch.rpt; echo "eco-patch-hold: the patch failed with a hold margin of 0.2 ns"; exit 1; }
	grep '^Hold repairs with spare delay cells: spare_c[0-9_r]*_dly_0 before ' $(ECO_HOLD_DIR)/repair/4_patch.rpt
	grep -q '^PATCH PASS' $(ECO_HOLD_DIR)/repair/4_patch.rpt
	test -s $(ECO_HOLD_DIR)/repair/4_route.odb
	@echo "eco-patch-hold: a spare delay cell mended the hold miss below 0.2 ns, as it must"

eco-patch-hold-bad: $(ECO_START).def
	@rm -rf $(ECO_HOLD_DIR)/bad && mkdir -p $(ECO_HOLD_DIR)/bad
	@if $(call patch_run,$(ECO_HOLD_DIR)/bad,2.0) > $(ECO_HOLD_DIR)/bad/make.log 2>&1; then \
	  echo "eco-patch-hold-bad: the patch passed a hold margin of 2 ns"; exit 1; fi
	grep -q '^PATCH FAIL: .*misses hold' $(ECO_HOLD_DIR)/bad/4_patch.rpt
	test ! -e $(ECO_HOLD_DIR)/bad/4_route.odb
	@echo "eco-patch-hold-bad: the patch stopped on hold misses that no spare mends, as it must"

# Later stages read the patched database and its chain list as they stand, and
# never place again in the ECO's folder
ECO_KEEP := -o $(ECO_PNR)/patch.stamp -o $(ECO_PNR)/4_route.odb -o $(ECO_PNR)/scan_chains.txt -o $(ECO_PNR)/2_place.odb
eco_stage = $(MAKE) --no-print-directory PNR_DIR=$(ECO_PNR) ECO_METAL_ONLY=1 ECO_FROZEN_START=$(ECO_START).def $(ECO_KEEP)

eco-final: $(ECO_PNR)/4_route.odb
	$(eco_stage) $(ECO_PNR)/6_final.gds $(ECO_PNR)/6_final.v
	@tail -1 $(ECO_PNR)/5_eco.rpt

$(ECO_PNR)/6_final.v: $(ECO_PNR)/6_final.def
	$(call export_netlist,$(ECO_PNR)/6_final.odb,$@)

# Hand-off views of the patched layout, with its scan chain list
ECO_VIEW_DIR := $(ECO_DIR)/views
ECO_FINAL_KEEP := -o $(ECO_PNR)/5_eco.odb -o $(ECO_PNR)/6_final.def -o $(ECO_PNR)/6_final.gds

.PHONY: eco-views
eco-views: eco-final
	$(eco_stage) VIEW_DIR=$(ECO_VIEW_DIR) views

# Own checks on the patched layout
# Each runs the release 1.3 check with the ECO's files. The floorplan check reads the final
# DEF, since the ECO has no placement stage, and the release 1.3 floorplan as its start.
ECO_SIGNOFF_OUT := $(BUILD)/signoff/$(TOP)_eco
ECO_CHECK_DIR := $(ECO_DIR)/checks
eco_make = $(eco_stage) $(ECO_FINAL_KEEP) VIEW_DIR=$(ECO_VIEW_DIR) SYNTH_NETLIST=$(ECO_SYNTH) \
  SYNTH_DIR=$(ECO_SYNTH_DIR) RTL_FILES="$(ECO_RTL_FILES)" SIGNOFF_OUT=$(ECO_SIGNOFF_OUT) BUILD=$(ECO_CHECK_DIR)
ECO_OWN_CHECKS := eco-check-floorplan eco-check-port-clocks eco-scan-shift eco-scan-shift-broken eco-xcheck \
  eco-top-timing eco-lane-figures eco-power-by-unit eco-clock-tree-report eco-pin-order eco-power-sources \
  eco-check-spares eco-utilization check-frozen-start check-frozen-start-bad eco-picture-bad \
  gds-layers gds-layers-bad gds-layers-dates release-compare release-compare-sim-bad release-compare-units-bad \
  eco-patch-hold eco-patch-hold-bad eco-xcheck-flag-bad masked-over masked-over-bad eco-mutants-patch eco-mutants-patch-bad

.PHONY: eco-checks $(ECO_OWN_CHECKS)

eco-check-floorplan: eco-final
	@mkdir -p $(ECO_CHECK_DIR)
	CHECK_DEF=$(ECO_PNR)/6_final.def CHECK_START_DEF=$(PNR_DIR)/1_floorplan.def CHECK_CHAINS=$(ECO_PNR)/scan_chains.txt \
	  PNR_DIR=$(PNR_DIR) openroad -no_splash -exit scripts/check_floorplan.tcl | tee $(ECO_CHECK_DIR)/floorplan.log

eco-check-port-clocks:
	$(eco_make) check-port-clocks check-port-clocks-bad

eco-scan-shift:
	$(eco_make) scan-shift SCAN_NETLIST=$(ECO_VIEW_DIR)/$(TOP).v SCAN_CHAINS=$(ECO_PNR)/scan_chains.txt \
	  SCAN_DIR=$(ECO_CHECK_DIR)/scan

eco-scan-shift-broken:
	$(eco_make) scan-shift-broken SCAN_NETLIST=$(ECO_VIEW_DIR)/$(TOP).v SCAN_CHAINS=$(ECO_PNR)/scan_chains.txt \
	  SCAN_DIR=$(ECO_CHECK_DIR)/scan

eco-xcheck:
	$(eco_make) xcheck xcheck-netlist xcheck-final FINAL_NETLIST=$(ECO_VIEW_DIR)/$(TOP).v XCHECK_DIR=$(ECO_CHECK_DIR)/xcheck

eco-top-timing:
	$(eco_make) top-timing top-timing-bad TOP_TIMING_DIR=$(ECO_CHECK_DIR)/top_timing

eco-lane-figures:
	$(eco_make) lane-figures

eco-power-by-unit:
	$(eco_make) power-by-unit

eco-clock-tree-report:
	$(eco_make) clock-tree-report

eco-pin-order:
	$(eco_make) pin-order

eco-power-sources:
	$(eco_make) power-sources

eco-utilization:
	$(eco_make) utilization UTILIZATION_DEF=$(ECO_PNR)/6_final.def

# The spare check on the patched layout names the spares that the patch uses
ECO_USED_SPARES := 10
eco-check-spares:
	$(eco_make) check-spares SPARE_DEF=$(ECO_PNR)/6_final.def SPARE_DIR=$(ECO_CHECK_DIR)/spares
	grep -q '^  $(ECO_USED_SPARES) spares used by a patch: ' $(ECO_CHECK_DIR)/spares/check_spares.log

eco-checks: $(ECO_OWN_CHECKS)

# The rebuilt release 1.3 layout must be that of run R15, byte for byte
RELEASE_1_3_DEF_SHA256 := c8906ba55055fedc73f0b8eb019ae76cfe988bd16db01a74e987795dc05f5503

frozen_start_check = echo "$(RELEASE_1_3_DEF_SHA256)  $(1)" | sha256sum --check --quiet > /dev/null 2>&1 \
  && echo "check-frozen-start: $(1) is the final DEF of run R15" \
  || { echo "check-frozen-start: $(1) differs from the final DEF of run R15"; exit 1; }

.PHONY: check-frozen-start check-frozen-start-bad
check-frozen-start: $(PNR_DIR)/6_final.def
	@$(call frozen_start_check,$<)

# The same check must fail on a DEF with one cell moved by one site
check-frozen-start-bad: $(PNR_DIR)/6_final.def
	@mkdir -p $(ECO_CHECK_DIR)
	python3 -c 'import re, sys; text = open(sys.argv[1]).read(); \
	  print(re.sub(r"PLACED \( (\d+) ", lambda m: "PLACED ( %d " % (int(m.group(1)) + 480), text, count=1), end="")' \
	  $< > $(ECO_CHECK_DIR)/moved_cell.def
	@if ($(call frozen_start_check,$(ECO_CHECK_DIR)/moved_cell.def)) > $(ECO_CHECK_DIR)/frozen_start_bad.log 2>&1; then \
	  echo "check-frozen-start-bad: the check passed on a moved cell"; exit 1; fi
	@grep -q 'differs from the final DEF of run R15' $(ECO_CHECK_DIR)/frozen_start_bad.log
	@rm -f $(ECO_CHECK_DIR)/moved_cell.def
	@echo "check-frozen-start-bad: the check failed on a moved cell, as it must"

# Picture of the layout with the spares that the patch uses and its new nets
.PHONY: eco-picture eco-picture-bad
eco-picture: eco-final scripts/spare_picture.py
	python3 scripts/spare_picture.py $(PNR_DIR)/6_final.def doc/images/masked_over.png --changed $(ECO_PNR)/6_final.def \
	  $(SPARE_LEFS)

# The picture must refuse a second DEF that connects no spare and changes no net
ECO_PICTURE_DIR := $(ECO_DIR)/picture

eco-picture-bad: $(PNR_DIR)/6_final.def scripts/spare_picture.py
	@mkdir -p $(ECO_PICTURE_DIR)
	@rm -f $(ECO_PICTURE_DIR)/unchanged.png $(ECO_PICTURE_DIR)/unchanged_crop.png
	@if python3 scripts/spare_picture.py $< $(ECO_PICTURE_DIR)/unchanged.png --changed $< \
	    > $(ECO_PICTURE_DIR)/unchanged.log 2>&1; then \
	  cat $(ECO_PICTURE_DIR)/unchanged.log; echo "eco-picture-bad: a picture was drawn for an unchanged layout"; exit 1; fi
	@grep -q 'connects no spare cell and changes no net' $(ECO_PICTURE_DIR)/unchanged.log \
	  || { cat $(ECO_PICTURE_DIR)/unchanged.log; echo "eco-picture-bad: the script stopped for another reason"; exit 1; }
	@test ! -e $(ECO_PICTURE_DIR)/unchanged.png
	@echo "eco-picture-bad: the script refused the unchanged layout, as it must"

# Masks that the change costs: the release 1.3 and 1.4 GDS compared layer by layer
include tests/gds_layers/gds_layers.mk

# The four-state reset check must fail on the patched netlist with the flag's reset taken off
ECO_FLAG := spare_c10_r09_flop_0
ECO_XCHECK_BAD_DIR := $(ECO_CHECK_DIR)/xcheck_flag_bad
.PHONY: eco-xcheck-flag-bad
eco-xcheck-flag-bad:
	@rm -rf $(ECO_XCHECK_BAD_DIR) && mkdir -p $(ECO_XCHECK_BAD_DIR)
	python3 -c 'import re, sys; text = open(sys.argv[1]).read(); \
	  new, count = re.subn(r"(sg13g2_sdfrbpq_1 $(ECO_FLAG) \([^;]*?\.RESET_B\()[^)]*\)", r"\g<1>1'"'"'b1)", text); \
	  sys.exit("eco-xcheck-flag-bad: no RESET_B on $(ECO_FLAG)") if count != 1 else open(sys.argv[2], "w").write(new)' \
	  $(ECO_VIEW_DIR)/$(TOP).v $(ECO_XCHECK_BAD_DIR)/netlist.v
	@printf '%s\n' +define+FUNCTIONAL $(NETLIST_MODELS) $(ECO_XCHECK_BAD_DIR)/netlist.v tests/xcheck/xcheck_tb.sv > $(ECO_XCHECK_BAD_DIR)/files.f
	@if $(call simulate_netlist,$(ECO_XCHECK_BAD_DIR)/files.f,xcheck_tb,+scan_stitched,$(ECO_XCHECK_BAD_DIR)/xcheck.log); then \
	  echo "eco-xcheck-flag-bad: the check passed without the flag's reset"; exit 1; fi
	@grep -q '^xcheck: register 0x0003 reads ' $(ECO_XCHECK_BAD_DIR)/xcheck.log
	@grep -q 'register reads FAIL' $(ECO_XCHECK_BAD_DIR)/xcheck.log
	@echo "eco-xcheck-flag-bad: the check failed on STATUS with the flag's reset taken off, as it must"

# The masked_over run on the patched RTL, its failure cases, and the mutants on the patch's lines
include tests/masked_over/masked_over.mk

# The kit's extra DRC rules on the patched GDS, as make extra-drc runs them on release 1.3's
ECO_EXTRA_DRC_CONFIG := $(BUILD)/signoff/extra_drc_eco.toml
.PHONY: eco-extra-drc
eco-extra-drc: eco-final
	@mkdir -p $(dir $(ECO_EXTRA_DRC_CONFIG))
	sed 's/^extra_rules = false$$/extra_rules = true/' $(ECO_SIGNOFF_CONFIG) > $(ECO_EXTRA_DRC_CONFIG)
	grep -q '^extra_rules = true$$' $(ECO_EXTRA_DRC_CONFIG)
	signoff run $(ECO_EXTRA_DRC_CONFIG) --only drc -j $(SIGNOFF_JOBS) --out $(BUILD)/signoff/extra_drc_eco
