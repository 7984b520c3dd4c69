# Power and static drop of the routed layouts while the memory self-test runs
# Without OUTLINE both outlines run side by side, each at both grades on its one
# layout. Each run simulates the final netlist twice: the first run checks the
# test and finds the rise of A_BIST_EN, and the second writes the activity from
# then until its fall.
SELF_TEST_POWER_DIR := $(LAYOUT_BUILD)/self_test_power
SELF_TEST_POWER_BENCH := tests/self_test_power/sjm_sram_operations.sv tests/self_test_power/sjm_self_test_power_tb.sv
SELF_TEST_POWER_TOP := sjm_self_test_power_tb
SELF_TEST_POWER_GRADES := 140 160
SELF_TEST_POWER_SCRIPTS := tests/self_test_power/macro_energy.py tests/self_test_power/self_test_power.tcl \
  tests/self_test_power/static_drop.tcl tests/self_test_power/summary.py
SRAM_TYPICAL_LIB := $(KIT_REF)/sg13g2_sram/lib/RM_IHPSG13_1P_256x32_c2_bm_bist_typ_1p20V_25C.lib
self_test_period = $(if $(filter 160,$(1)),6.25,7.142)
self_test_config = $(TOP)$(OUTLINE_SUFFIX)$(if $(filter 160,$(1)),_160)

.PHONY: self-test-power self-test-power-outline self-test-power-bad self-test-power-report-bad

ifeq ($(OUTLINE_GIVEN),)
self-test-power: $(SYNTH_NETLIST)
	$(MAKE) -j 2 --output-sync=line --no-print-directory self-test-power-standard self-test-power-compact
	python3 tests/self_test_power/summary.py table $(foreach grade,$(SELF_TEST_POWER_GRADES), \
	  $(BUILD)/self_test_power/$(grade)/result.json $(BUILD)/compact/self_test_power/$(grade)/result.json) \
	  | tee $(BUILD)/self_test_power.txt

.PHONY: self-test-power-standard self-test-power-compact
self-test-power-standard self-test-power-compact:
	$(MAKE) --no-print-directory self-test-power-outline OUTLINE=$(subst self-test-power-,,$@)
else
self-test-power: self-test-power-outline
endif

# Run one grade of the outline: $(call self_test_power_grade,GRADE)
define self_test_power_grade
	@rm -rf $(SELF_TEST_POWER_DIR)/$(1)
	@mkdir -p $(SELF_TEST_POWER_DIR)/$(1)/power $(SELF_TEST_POWER_DIR)/$(1)/drop
	@printf '%s\n' +define+FUNCTIONAL $(NETLIST_MODELS) $(FINAL_NETLIST) $(SELF_TEST_POWER_BENCH) > $(SELF_TEST_POWER_DIR)/$(1)/files.f
	@echo "self-test-power: $(OUTLINE) outline at $(call self_test_period,$(1)) ns, test run"
	$(call simulate_netlist,$(SELF_TEST_POWER_DIR)/$(1)/files.f,$(SELF_TEST_POWER_TOP),+period_ns=$(call self_test_period,$(1)),$(SELF_TEST_POWER_DIR)/$(1)/test.log) \
	  | grep -v '^OPERATIONS\|^STATES'
	@grep -q '^BENCH PASS' $(SELF_TEST_POWER_DIR)/$(1)/test.log
	@echo "self-test-power: $(OUTLINE) outline at $(call self_test_period,$(1)) ns, activity run"
	from=$$(awk '$$1 == "WINDOW" { print $$3 }' $(SELF_TEST_POWER_DIR)/$(1)/test.log); \
	test -n "$$from"; \
	$(call simulate_netlist_activity,$(SELF_TEST_POWER_DIR)/$(1)/files.f,$(SELF_TEST_POWER_TOP),+period_ns=$(call self_test_period,$(1)) +activity_from_ps=$$from,$(SELF_TEST_POWER_DIR)/$(1)/activity.log,$(SELF_TEST_POWER_DIR)/$(1)/activity.saif,$(SELF_TEST_POWER_TOP).dut,$$from) \
	  | grep '^WINDOW\|^BENCH\|^FAIL'
	@grep -q '^BENCH PASS' $(SELF_TEST_POWER_DIR)/$(1)/activity.log
	cmp <(grep '^WINDOW\|^OPERATIONS\|^STATES' $(SELF_TEST_POWER_DIR)/$(1)/test.log | sort) \
	  <(grep '^WINDOW\|^OPERATIONS\|^STATES' $(SELF_TEST_POWER_DIR)/$(1)/activity.log | sort)
	python3 tests/self_test_power/macro_energy.py $(SELF_TEST_POWER_DIR)/$(1)/activity.log $(SRAM_TYPICAL_LIB) \
	  $(SELF_TEST_POWER_DIR)/$(1)/macros.tsv --period-ns $(call self_test_period,$(1))
	@echo "self-test-power: $(OUTLINE) outline at $(call self_test_period,$(1)) ns, power"
	PNR_DIR=$(PNR_DIR) POWER_DIR=$(SELF_TEST_POWER_DIR)/$(1)/power POWER_DEF=$(PNR_DIR)/6_final.def \
	  POWER_SPEF=$(VIEW_DIR)/$(TOP)_typ.spef POWER_SAIF=$(SELF_TEST_POWER_DIR)/$(1)/activity.saif \
	  POWER_SCOPE=$(SELF_TEST_POWER_TOP)/dut MACRO_TABLE=$(SELF_TEST_POWER_DIR)/$(1)/macros.tsv SDC_FILE=$(SDC) \
	  SJM_MODE=func SJM_GRADE=$(1) openroad -threads $(THREADS) -no_splash -exit tests/self_test_power/self_test_power.tcl \
	  > $(SELF_TEST_POWER_DIR)/$(1)/power/power.log 2>&1 || { tail -n 5 $(SELF_TEST_POWER_DIR)/$(1)/power/power.log; exit 1; }
	@grep '^self-test-power: ' $(SELF_TEST_POWER_DIR)/$(1)/power/power.log | grep -v ' corrected by '
	@echo "self-test-power: $(OUTLINE) outline at $(call self_test_period,$(1)) ns, static drop"
	PNR_DIR=$(PNR_DIR) DROP_DIR=$(SELF_TEST_POWER_DIR)/$(1)/drop DROP_DEF=$(PNR_DIR)/6_final.def \
	  DROP_POWERS=$(SELF_TEST_POWER_DIR)/$(1)/power/instances.tsv FEED_POINTS=$(POWER_SOURCES) \
	  openroad -threads $(THREADS) -no_splash -exit tests/self_test_power/static_drop.tcl \
	  > $(SELF_TEST_POWER_DIR)/$(1)/drop/drop.log 2>&1 || { tail -n 5 $(SELF_TEST_POWER_DIR)/$(1)/drop/drop.log; exit 1; }
	python3 tests/self_test_power/summary.py judge $(SELF_TEST_POWER_DIR)/$(1) --config $(call self_test_config,$(1)) \
	  --period-ns $(call self_test_period,$(1)) --signoff-report $(BUILD)/signoff/$(call self_test_config,$(1))/report.json \
	  --def-file $(PNR_DIR)/6_final.def
	python3 scripts/power_by_unit.py $(SELF_TEST_POWER_DIR)/$(1)/power/instances.tsv $(PNR_DIR)/6_final.def \
	  --report $(SELF_TEST_POWER_DIR)/$(1)/figures.json --activity $(SELF_TEST_POWER_DIR)/$(1)/power/activity.tcl \
	  > $(SELF_TEST_POWER_DIR)/$(1)/power_by_unit.txt || { tail -n 5 $(SELF_TEST_POWER_DIR)/$(1)/power_by_unit.txt; exit 1; }
endef

self-test-power-outline: $(FINAL_NETLIST) $(VIEW_DIR)/$(TOP)_typ.spef $(PNR_DIR)/6_final.def $(POWER_SOURCES) \
    $(SELF_TEST_POWER_BENCH) $(SELF_TEST_POWER_SCRIPTS) scripts/power_by_unit.py
	$(call self_test_power_grade,140)
	$(call self_test_power_grade,160)

# A stimulus that never starts the test must fail the rule of 5,120 operations a macro
SELF_TEST_POWER_BAD_DIR := $(SELF_TEST_POWER_DIR)/never_started
self-test-power-bad: $(FINAL_NETLIST) $(SELF_TEST_POWER_BENCH) tests/self_test_power/macro_energy.py
	@rm -rf $(SELF_TEST_POWER_BAD_DIR)
	@mkdir -p $(SELF_TEST_POWER_BAD_DIR)
	@printf '%s\n' +define+FUNCTIONAL $(NETLIST_MODELS) $(FINAL_NETLIST) $(SELF_TEST_POWER_BENCH) > $(SELF_TEST_POWER_BAD_DIR)/files.f
	@if $(call simulate_netlist,$(SELF_TEST_POWER_BAD_DIR)/files.f,$(SELF_TEST_POWER_TOP),+period_ns=7.142 +never_start,$(SELF_TEST_POWER_BAD_DIR)/test.log) \
	    > /dev/null; then \
	  echo "$@: the bench passed a run that never started the test"; exit 1; \
	fi
	@grep -q '^BENCH FAIL' $(SELF_TEST_POWER_BAD_DIR)/test.log
	@if python3 tests/self_test_power/macro_energy.py $(SELF_TEST_POWER_BAD_DIR)/test.log $(SRAM_TYPICAL_LIB) \
	    $(SELF_TEST_POWER_BAD_DIR)/macros.tsv --period-ns 7.142 > $(SELF_TEST_POWER_BAD_DIR)/macro_energy.log; then \
	  echo "$@: the operation count passed a run that never started the test"; exit 1; \
	fi
	@test $$(grep -c '^macro_energy: FAIL operations: .* made 0 operations .* 5120 expected' $(SELF_TEST_POWER_BAD_DIR)/macro_energy.log) -eq 8
	@echo "$@: the bench and the operation count failed a run that never started the test, as they must"

# The summary must fail a drop log without the report of VSS, a drop over the limit and
# activity on too few pins, each made from a copy of the standard outline's 140 MHz results
SELF_TEST_REPORT_BAD_DIR := $(SELF_TEST_POWER_DIR)/report_bad
self_test_report_bad_summary = python3 tests/self_test_power/summary.py judge $(SELF_TEST_REPORT_BAD_DIR)/$(1) \
  --config $(call self_test_config,140) --period-ns 7.142 --signoff-report $(BUILD)/signoff/$(call self_test_config,140)/report.json \
  --def-file $(PNR_DIR)/6_final.def > $(SELF_TEST_REPORT_BAD_DIR)/$(1)/summary.log

# Copy the results and break one file: $(call self_test_report_bad_case,CASE,FILE,SED_SCRIPT,MESSAGE)
define self_test_report_bad_case
	@mkdir -p $(SELF_TEST_REPORT_BAD_DIR)/$(1)/power $(SELF_TEST_REPORT_BAD_DIR)/$(1)/drop
	@cp $(SELF_TEST_POWER_DIR)/140/macros.tsv $(SELF_TEST_REPORT_BAD_DIR)/$(1)/
	@cp $(SELF_TEST_POWER_DIR)/140/power/power.rpt $(SELF_TEST_POWER_DIR)/140/power/annotation.rpt $(SELF_TEST_REPORT_BAD_DIR)/$(1)/power/
	@cp $(SELF_TEST_POWER_DIR)/140/drop/drop.log $(SELF_TEST_REPORT_BAD_DIR)/$(1)/drop/
	sed -i '$(3)' $(SELF_TEST_REPORT_BAD_DIR)/$(1)/$(2)
	@if $(call self_test_report_bad_summary,$(1)); then echo "$@: the summary passed $(1)"; exit 1; fi
	@grep -q '$(4)' $(SELF_TEST_REPORT_BAD_DIR)/$(1)/summary.log
	@echo "$@: the summary failed $(1), as it must"
endef

self-test-power-report-bad: tests/self_test_power/summary.py
	@test -s $(SELF_TEST_POWER_DIR)/140/result.json || { echo "$@: run make self-test-power first"; exit 1; }
	@rm -rf $(SELF_TEST_REPORT_BAD_DIR)
	$(call self_test_report_bad_case,no_vss,drop/drop.log,/^Net *: VSS/Q,FAIL .* has no IR report of VSS)
	$(call self_test_report_bad_case,drop_over,drop/drop.log,s/^Worstcase IR drop: .*/Worstcase IR drop: 4.00e-02 V/,VDD drops 40.00 mV (3.333%). FAIL over 3.0%)
	$(call self_test_report_bad_case,few_pins,power/annotation.rpt,s/^unannotated .*/unannotated 100000/,activity on .* FAIL under 95.0%)

# The static drop of this method at a sign-off run's own instance powers, beside the run's own
# The run's folder and its layout may be given, such as those of an earlier release.
CORRELATION_RUN ?= $(SIGNOFF_OUT)
CORRELATION_DEF ?= $(PNR_DIR)/6_final.def
CORRELATION_DIR := $(SELF_TEST_POWER_DIR)/correlation/$(notdir $(CORRELATION_RUN))
.PHONY: self-test-power-correlation
self-test-power-correlation: tests/self_test_power/static_drop.tcl tests/self_test_power/summary.py
	@test -s $(CORRELATION_RUN)/power/instances.tsv || \
	  { echo "$@: no instance powers of a sign-off run in $(CORRELATION_RUN)"; exit 1; }
	@rm -rf $(CORRELATION_DIR)
	@mkdir -p $(CORRELATION_DIR)
	PNR_DIR=$(PNR_DIR) DROP_DIR=$(CORRELATION_DIR) DROP_DEF=$(CORRELATION_DEF) \
	  DROP_POWERS=$(CORRELATION_RUN)/power/instances.tsv FEED_POINTS=$(POWER_SOURCES) \
	  openroad -threads $(THREADS) -no_splash -exit tests/self_test_power/static_drop.tcl \
	  > $(CORRELATION_DIR)/drop.log 2>&1 || { tail -n 5 $(CORRELATION_DIR)/drop.log; exit 1; }
	python3 tests/self_test_power/summary.py correlate $(CORRELATION_RUN) $(CORRELATION_DIR)/drop.log \
	  | tee $(CORRELATION_DIR)/correlation.txt
