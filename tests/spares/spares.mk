# Spare cell groups

SPARE_DIR := $(LAYOUT_BUILD)/spares
SPARE_LEFS := --lef $(KIT_REF)/sg13g2_stdcell/lef/sg13g2_stdcell.lef \
  --lef $(KIT_REF)/sg13g2_sram/lef/RM_IHPSG13_1P_256x32_c2_bm_bist.lef
# A group's center lies within half a site of its place on the grid, unless the group
# moved off a fixed cell by up to the 40 um shift limit of the layout settings.
SPARE_TOLERANCE := 41
check_spares = python3 scripts/check_spares.py $(1) --settings flow/settings.tcl $(SPARE_LEFS) --tolerance $(SPARE_TOLERANCE)

# The broken copy loses one group's cell and has one spare input taken off its tie net
SPARE_REMOVED_GROUP := spare_c07_r10
SPARE_REMOVED_CELL := xor2_0
SPARE_REMOVED := $(SPARE_REMOVED_GROUP)_$(SPARE_REMOVED_CELL)
SPARE_OPENED := spare_c08_r10_mux2_0/S

# CI checks the placed DEF, sign-off the final one
SPARE_DEF ?= $(PNR_DIR)/6_final.def
UTILIZATION_DEF ?= $(PNR_DIR)/6_final.def

.PHONY: check-spares check-spares-bad check-floorplan-spare-bad check-floorplan-clocked-spare-bad utilization

check-spares: $(SPARE_DEF) scripts/check_spares.py flow/settings.tcl
	@mkdir -p $(SPARE_DIR)
	$(call check_spares,$<) | tee $(SPARE_DIR)/check_spares.log

check-spares-bad: $(SPARE_DEF) scripts/check_spares.py tests/spares/break_spares.py
	@mkdir -p $(SPARE_DIR)
	python3 tests/spares/break_spares.py $< $(SPARE_DIR)/broken.def $(SPARE_REMOVED) $(SPARE_OPENED)
	@if $(call check_spares,$(SPARE_DIR)/broken.def) > $(SPARE_DIR)/check_spares_bad.log 2>&1; then \
	  echo "check-spares-bad: the check passed on $(SPARE_DIR)/broken.def"; exit 1; fi
	@grep 'FAIL groups: .*$(SPARE_REMOVED_GROUP) is incomplete, without $(SPARE_REMOVED_CELL)' $(SPARE_DIR)/check_spares_bad.log
	@grep 'FAIL ties: .*$(SPARE_OPENED) is open' $(SPARE_DIR)/check_spares_bad.log
	@grep -q '^SPARES FAIL: 2 of 4 checks failed' $(SPARE_DIR)/check_spares_bad.log
	@echo "check-spares-bad: the check failed on the missing cell and the open input, as it must"
	@rm -f $(SPARE_DIR)/broken.def

# Standard-cell area over the core outside the SRAMs, with and without the spares
utilization: $(UTILIZATION_DEF) scripts/utilization.py
	python3 scripts/utilization.py $< $(SPARE_LEFS) --regions $(PNR_DIR)/1_floorplan.def | tee $(LAYOUT_BUILD)/utilization.txt

# The floorplan check must fail on a chain that takes in a spare flop
SPARE_ON_CHAIN := spare_c07_r10_flop_0

check-floorplan-spare-bad: $(PNR_DIR)/2_place.odb
	@mkdir -p $(SPARE_DIR)
	awk '$$1 == "chain" && $$2 == 0 { $$4 = $$4 + 1; print; print "$(SPARE_ON_CHAIN)"; next } { print }' \
	  $(PNR_DIR)/scan_chains.txt > $(SPARE_DIR)/spare_on_chain.txt
	! CHECK_CHAINS=$(SPARE_DIR)/spare_on_chain.txt PNR_DIR=$(PNR_DIR) openroad -no_splash -exit scripts/check_floorplan.tcl \
	  > $(SPARE_DIR)/floorplan_spare_bad.log 2>&1
	grep -q 'FAIL scan chains: .*spare $(SPARE_ON_CHAIN) is on a chain' $(SPARE_DIR)/floorplan_spare_bad.log
	@echo "check-floorplan-spare-bad: the check failed on a spare flop in chain 0, as it must"

# The floorplan check must fail on a spare flop that a patch clocks but leaves off the chains
SPARE_CLOCKED := spare_c07_r10_flop_0

check-floorplan-clocked-spare-bad: $(PNR_DIR)/6_final.def $(PNR_DIR)/scan_chains.txt tests/spares/clock_spare.py
	@mkdir -p $(SPARE_DIR)
	python3 tests/spares/clock_spare.py $< $(SPARE_DIR)/clocked_spare.def $(SPARE_CLOCKED) $(PNR_DIR)/scan_chains.txt
	! CHECK_DEF=$(SPARE_DIR)/clocked_spare.def CHECK_START_DEF=$(PNR_DIR)/1_floorplan.def PNR_DIR=$(PNR_DIR) \
	  openroad -no_splash -exit scripts/check_floorplan.tcl > $(SPARE_DIR)/floorplan_clocked_spare_bad.log 2>&1
	grep -q 'FAIL scan chains: .*$(SPARE_CLOCKED) is on no chain' $(SPARE_DIR)/floorplan_clocked_spare_bad.log
	@echo "check-floorplan-clocked-spare-bad: the check failed on a clocked spare flop off the chains, as it must"
	@rm -f $(SPARE_DIR)/clocked_spare.def
