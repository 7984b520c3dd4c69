# The ECO stage in its metal-only setting, judged on the release 1.3 layout
# Release 1.4's ECO runs this stage on its patch; these cases check the stage itself:
# it passes an unchanged start on as it is, and stops on a timing miss and on an added cell.
METAL_DIR := $(LAYOUT_BUILD)/metal
METAL_START := $(PNR_DIR)/6_final

.PHONY: metal-eco metal-eco-bad metal-eco-added-bad
METAL_STAGE_CHECKS := metal-eco metal-eco-bad metal-eco-added-bad

# The metal-only stage must pass the unchanged start on as it is
METAL_CHECK_DIR := $(METAL_DIR)/check
metal-eco: $(METAL_START).def
	@rm -rf $(METAL_CHECK_DIR) && mkdir -p $(METAL_CHECK_DIR)
	cp $(METAL_START).odb $(METAL_CHECK_DIR)/4_route.odb
	$(MAKE) --no-print-directory PNR_DIR=$(METAL_CHECK_DIR) ECO_METAL_ONLY=1 ECO_FROZEN_START=$(METAL_START).def -o $(METAL_CHECK_DIR)/4_route.odb \
	  $(METAL_CHECK_DIR)/5_eco.odb > $(METAL_CHECK_DIR)/make.log 2>&1 \
	  || { tail -20 $(METAL_CHECK_DIR)/make.log; echo "metal-eco: the metal-only stage failed on the unchanged start"; exit 1; }
	grep -q '^Nothing to fix' $(METAL_CHECK_DIR)/5_eco.rpt
	cmp $(METAL_START).odb $(METAL_CHECK_DIR)/5_eco.odb
	@echo "metal-eco: the metal-only stage passed the unchanged start on as it is"

# It must stop on a miss, here every hold check below a raised margin, and write no database
METAL_BAD_DIR := $(METAL_DIR)/bad
METAL_BAD_HOLD_MARGIN := 1.0
metal-eco-bad: $(METAL_START).def
	@rm -rf $(METAL_BAD_DIR) && mkdir -p $(METAL_BAD_DIR)
	cp $(METAL_START).odb $(METAL_BAD_DIR)/4_route.odb
	@if $(MAKE) --no-print-directory PNR_DIR=$(METAL_BAD_DIR) ECO_METAL_ONLY=1 ECO_FROZEN_START=$(METAL_START).def ECO_HOLD_MARGIN=$(METAL_BAD_HOLD_MARGIN) \
	    -o $(METAL_BAD_DIR)/4_route.odb $(METAL_BAD_DIR)/5_eco.odb > $(METAL_BAD_DIR)/make.log 2>&1; then \
	  echo "metal-eco-bad: the metal-only stage passed a hold margin of $(METAL_BAD_HOLD_MARGIN) ns"; exit 1; fi
	grep -q '^ECO FAIL: .*func fast hold' $(METAL_BAD_DIR)/5_eco.rpt
	grep -q '^Misses, not repaired: ' $(METAL_BAD_DIR)/5_eco.rpt
	test ! -e $(METAL_BAD_DIR)/5_eco.odb
	cmp $(METAL_START).odb $(METAL_BAD_DIR)/4_route.odb
	@echo "metal-eco-bad: the metal-only stage stopped on the hold misses and changed nothing, as it must"

# It must stop on a cell that the start does not have, even where the patch left the rest alone
METAL_ADDED_DIR := $(METAL_DIR)/added
metal-eco-added-bad: $(METAL_START).def tests/metal_stage/add_cell.tcl
	@rm -rf $(METAL_ADDED_DIR) && mkdir -p $(METAL_ADDED_DIR)
	BAD_INPUT=$(METAL_START).odb BAD_OUTPUT=$(METAL_ADDED_DIR)/4_route.odb \
	  $(call layout,tests/metal_stage/add_cell.tcl,$(METAL_ADDED_DIR)/add_cell.log) > /dev/null
	@if $(MAKE) --no-print-directory PNR_DIR=$(METAL_ADDED_DIR) ECO_METAL_ONLY=1 ECO_FROZEN_START=$(METAL_START).def \
	    -o $(METAL_ADDED_DIR)/4_route.odb $(METAL_ADDED_DIR)/5_eco.odb > $(METAL_ADDED_DIR)/make.log 2>&1; then \
	  echo "metal-eco-added-bad: the metal-only stage passed an added buffer"; exit 1; fi
	grep -q 'compare_layouts: cells added: 1 (added_buffer)' $(METAL_ADDED_DIR)/make.log
	grep -q 'compare_layouts: cells removed: 1' $(METAL_ADDED_DIR)/make.log
	test ! -e $(METAL_ADDED_DIR)/5_eco.odb
	@echo "metal-eco-added-bad: the metal-only stage stopped on the added buffer, as it must"
