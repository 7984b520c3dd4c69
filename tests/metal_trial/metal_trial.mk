# Metal-only trial on the release 1.3 layout

# The trial: a spare buffer on a long net and a spare delay cell on a hold path
METAL_DIR := $(BUILD)/metal
METAL_PNR := $(METAL_DIR)/pnr
METAL_SIGNOFF_CONFIG := signoff/$(TOP)_metal.toml
METAL_START := $(PNR_DIR)/6_final

.PHONY: metal-trial metal-trial-signoff metal-eco metal-eco-bad metal-eco-added-bad metal-check-spares

# Leave the trial's rules out of the later stages' call on its folder, whose route rule names the same database
ifneq ($(PNR_DIR),$(METAL_PNR))
$(METAL_PNR)/trial.stamp: $(METAL_START).def flow/metal_trial.tcl flow/incremental.tcl flow/extract.tcl \
    $(SDC) flow/settings.tcl flow/setup.tcl flow/wire_rc.tcl FORCE
	$(call stamp,$(TOOL_VERSIONS) METAL_ROUTE_OPTIONS=$(METAL_ROUTE_OPTIONS))

$(METAL_PNR)/4_route.odb: $(METAL_PNR)/trial.stamp
	@echo "metal-trial: changing $(METAL_START).odb in metal"
	@rm -f $@
	PNR_DIR=$(METAL_PNR) SDC_FILE=$(SDC) TRIAL_START=$(METAL_START).odb \
	  $(call layout,flow/metal_trial.tcl,$(METAL_PNR)/4_trial.log)
	@test -s $@
endif

# Then the ECO stage in metal-only mode, the final database, the GDS and the netlist
metal-trial: $(METAL_PNR)/4_route.odb
	$(MAKE) --no-print-directory PNR_DIR=$(METAL_PNR) ECO_METAL_ONLY=1 ECO_FROZEN_START=$(METAL_START).def -o $(METAL_PNR)/4_route.odb \
	  $(METAL_PNR)/6_final.gds $(METAL_PNR)/6_final.v
	@grep -A12 '^Slack, worst' $(METAL_PNR)/4_trial.rpt
	@tail -1 $(METAL_PNR)/5_eco.rpt

$(METAL_PNR)/6_final.v: $(METAL_PNR)/6_final.def
	$(call export_netlist,$(METAL_PNR)/6_final.odb,$@)

# Sign-off of the trial, then the own checks of the metal-only stage and of the spares
METAL_OWN_CHECKS := metal-eco metal-eco-bad metal-eco-added-bad metal-check-spares

metal-trial-signoff: metal-trial
	status=0; \
	signoff run $(METAL_SIGNOFF_CONFIG) -j $(SIGNOFF_JOBS) $(SIGNOFF_FLAGS) --out $(BUILD)/signoff/metal || status=1; \
	$(MAKE) -k $(METAL_OWN_CHECKS) || status=1; \
	exit $$status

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
metal-eco-added-bad: $(METAL_START).def tests/metal_trial/add_cell.tcl
	@rm -rf $(METAL_ADDED_DIR) && mkdir -p $(METAL_ADDED_DIR)
	BAD_INPUT=$(METAL_START).odb BAD_OUTPUT=$(METAL_ADDED_DIR)/4_route.odb \
	  $(call layout,tests/metal_trial/add_cell.tcl,$(METAL_ADDED_DIR)/add_cell.log) > /dev/null
	@if $(MAKE) --no-print-directory PNR_DIR=$(METAL_ADDED_DIR) ECO_METAL_ONLY=1 ECO_FROZEN_START=$(METAL_START).def \
	    -o $(METAL_ADDED_DIR)/4_route.odb $(METAL_ADDED_DIR)/5_eco.odb > $(METAL_ADDED_DIR)/make.log 2>&1; then \
	  echo "metal-eco-added-bad: the metal-only stage passed an added buffer"; exit 1; fi
	grep -q 'compare_layouts: cells added: 1 (added_buffer)' $(METAL_ADDED_DIR)/make.log
	grep -q 'compare_layouts: cells removed: 1' $(METAL_ADDED_DIR)/make.log
	test ! -e $(METAL_ADDED_DIR)/5_eco.odb
	@echo "metal-eco-added-bad: the metal-only stage stopped on the added buffer, as it must"

# The spare check on the trial's layout, which tells the spares that the change uses from the rest
metal-check-spares: $(METAL_PNR)/6_final.def
	$(MAKE) --no-print-directory check-spares SPARE_DEF=$< SPARE_DIR=$(METAL_DIR)/spares
	grep -q '^  2 spares used by a patch: spare_c[0-9_r]*_buf_0, spare_c[0-9_r]*_dly_0$$' $(METAL_DIR)/spares/check_spares.log
