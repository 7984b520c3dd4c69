# Comparison with release 1.2
# Release 1.2 is the RTL of commit 21a7cb9 with that commit's eco/rtl.patch applied. It is
# taken from git into the build folder at every run, so no copy is kept in the repository.
RELEASE_VERSION := 1.2
RELEASE_COMMIT := 21a7cb9
RELEASE_PATCH := eco/rtl.patch
RELEASE_EARLIER := 21a7cb9 1.1
RELEASE_COMPARE := tests/release_compare/release_compare.py
RELEASE_DIR := $(BUILD)/release_compare
RELEASE_RTL := $(RELEASE_DIR)/v$(RELEASE_VERSION)
RELEASE_RUNS := $(shell python3 $(RELEASE_COMPARE) runs)
RELEASE_JOBS ?= 3
release_files = $$(python3 -c 'import json; print(" ".join(json.load(open("$(RELEASE_RTL)/design.json"))["files"]))')

.PHONY: release-compare release-compare-sim release-compare-units release-compare-sim-bad release-compare-units-bad \
  release-rtl release-broken

release-rtl:
	rm -rf $(RELEASE_RTL)
	python3 $(RELEASE_COMPARE) extract $(RELEASE_COMMIT) $(RELEASE_RTL) --patch $(RELEASE_PATCH)

# Units proved, the top first since it takes longest
# A module whose text differs from release 1.1 or 1.2 and is missing here fails the comparison.
RELEASE_UNITS ?= lichinga_sjm sjm_spectrum sjm_control
RELEASE_UNIT_OUT := $(RELEASE_DIR)/units
RELEASE_UNIT_SECONDS ?= 900
RELEASE_UNIT_STATUS = $(addprefix $(RELEASE_UNIT_OUT)/,$(addsuffix .status,$(RELEASE_UNITS)))
RELEASE_SIM_LOGS = $(addprefix $(RELEASE_DIR)/sim/,$(addsuffix .log,$(RELEASE_RUNS)))

# Clocks, resets and parameters of each unit, as the top connects and sets them
unit_clocks = $(or $(UNIT_CLOCKS_$(1)),clk)
unit_resets = $(or $(UNIT_RESETS_$(1)),rst_n)
unit_parameters = $(UNIT_PARAMETERS_$(1))
UNIT_CLOCKS_lichinga_sjm := clk cfg_clk
UNIT_RESETS_lichinga_sjm := rst_n cfg_rst_n
UNIT_PARAMETERS_lichinga_sjm := MAC_LANES=$(MAC_LANES)
UNIT_RESETS_sjm_control := core_rst_n
UNIT_PARAMETERS_sjm_control := MAC_LANES=$(MAC_LANES)
UNIT_RESETS_sjm_spectrum := core_rst_n
UNIT_PARAMETERS_sjm_spectrum := MAC_LANES=$(MAC_LANES)

define release_units_listed
	python3 $(RELEASE_COMPARE) changed --release $(RELEASE_RTL) --version $(RELEASE_VERSION) \
	  --earlier $(RELEASE_EARLIER) $(RELEASE_UNITS)
endef

define release_sim_wrapper
	python3 $(RELEASE_COMPARE) wrapper --release $(RELEASE_RTL) --version $(RELEASE_VERSION) \
	  --out $(RELEASE_DIR)/sim $(CELL_MODELS)
endef

release_unit_summary = python3 $(RELEASE_COMPARE) unit-summary $(RELEASE_UNIT_OUT) $(RELEASE_UNITS) \
  --version $(RELEASE_VERSION) | tee $(RELEASE_UNIT_OUT)/summary.txt
release_sim_summary = python3 $(RELEASE_COMPARE) summary $(RELEASE_DIR)/sim $(RELEASE_RUNS) \
  --version $(RELEASE_VERSION) | tee $(RELEASE_DIR)/sim/summary.txt

# Proofs and bench runs share one pool of jobs
release-compare: release-rtl
	$(release_units_listed)
	$(release_sim_wrapper)
	@rm -f $(RELEASE_UNIT_STATUS) $(RELEASE_SIM_LOGS)
	@mkdir -p $(RELEASE_UNIT_OUT)
	@begin=$$(date +%s); status=0; \
	  $(MAKE) --no-print-directory -k -j $(RELEASE_JOBS) THREADS=1 $(RELEASE_UNIT_STATUS) $(RELEASE_SIM_LOGS) || status=1; \
	  $(release_unit_summary) || status=1; \
	  $(release_sim_summary) || status=1; \
	  echo "release-compare: $$(( $$(date +%s) - begin )) s, $$([ $$status -eq 0 ] && echo passed || echo FAILED)"; \
	  exit $$status

release-compare-sim: release-rtl
	$(release_sim_wrapper)
	@rm -f $(RELEASE_SIM_LOGS)
	$(MAKE) --no-print-directory -k -j $(RELEASE_JOBS) THREADS=1 $(RELEASE_SIM_LOGS)
	$(release_sim_summary)

release-compare-units: release-rtl
	$(release_units_listed)
	@rm -f $(RELEASE_UNIT_STATUS)
	@mkdir -p $(RELEASE_UNIT_OUT)
	@status=0; \
	  $(MAKE) --no-print-directory -k -j $(RELEASE_JOBS) THREADS=1 $(RELEASE_UNIT_STATUS) || status=1; \
	  $(release_unit_summary) || status=1; \
	  exit $$status

# Bench runs on the wrapper, which runs the current RTL beside the release and compares every output
$(RELEASE_DIR)/%.log: FORCE
	@echo "release-compare: run $(notdir $*) in $(dir $@)"
	@status=0; begin=$$(date +%s); \
	  $(call simulate,$(dir $@)files.f,$(BENCH_TOP),$$(python3 $(RELEASE_COMPARE) plusargs $(notdir $*)),$@.out) \
	  > /dev/null || status=$$?; \
	  { cat $@.out; echo "simulator exit $$status"; echo "simulator seconds $$(( $$(date +%s) - begin ))"; } > $@; \
	  rm -f $@.out; \
	  echo "release-compare: run $(notdir $*) ended, $$(grep -m1 '^RELEASE COMPARE' $@ || echo 'no comparison summary')"

# Proof of one unit
# The unit is synthesized alone and proved equal to its own RTL, and then from its resets to a
# renamed copy of the release's module. A status file under a broken copy's folder takes that
# copy's RTL, every other one this checkout's.
unit_root = $(if $(filter broken_%,$(firstword $(subst /, ,$(1)))),$(RELEASE_DIR)/$(firstword $(subst /, ,$(1))),.)

$(RELEASE_DIR)/%.status: EQ_DIR = $(RELEASE_DIR)/$*
$(RELEASE_DIR)/%.status: UNIT = $(notdir $*)
$(RELEASE_DIR)/%.status: UNIT_RTL = $(call unit_root,$*)
$(RELEASE_DIR)/%.status: FORCE
	@rm -rf $(EQ_DIR) $@ $@.new
	@mkdir -p $(EQ_DIR)
	@python3 $(RELEASE_COMPARE) unit-wrapper $(UNIT) --current $(UNIT_RTL) --release $(RELEASE_RTL) \
	  --version $(RELEASE_VERSION) --out $(EQ_DIR)/release_$(UNIT).sv

# Synthesize the unit alone
	@echo "release-compare-units: $(UNIT) synthesis from $(UNIT_RTL)"
	@begin=$$(date +%s); status=0; \
	  $(call synthesize_unit,$(UNIT),$(EQ_DIR)/synth,$(call unit_parameters,$(UNIT)),$(addprefix $(UNIT_RTL)/,$(RTL_FILES)),$(EQ_DIR)/synth.log) \
	    || status=$$?; \
	  test -s $(EQ_DIR)/synth/$(UNIT).v || status=5; \
	  echo "synthesis $$status $$(( $$(date +%s) - begin ))" >> $@.new

# Prove the netlist equal to the unit's own RTL, then to the release's from reset
	@begin=$$(date +%s); status=0; \
	  if grep -q '^synthesis 0 ' $@.new; then \
	    echo "release-compare-units: $(UNIT) netlist against its RTL"; \
	    $(call prove_equal_unit,rtl,$(EQ_DIR)/synth/$(UNIT).v,$(EQ_DIR)/synth/stages,$(UNIT),$(UNIT),$(UNIT_RTL),$(RTL_FILES),$(call unit_parameters,$(UNIT)),$(call unit_clocks,$(UNIT)),) \
	      || status=$$?; \
	    echo "rtl $$status $$(( $$(date +%s) - begin ))" >> $@.new; \
	    begin=$$(date +%s); status=0; \
	    echo "release-compare-units: $(UNIT) netlist against release $(RELEASE_VERSION) from reset"; \
	    $(call prove_equal_unit,release,$(EQ_DIR)/synth/$(UNIT).v,$(EQ_DIR)/synth/stages,$(UNIT),release_$(UNIT),$(RELEASE_RTL),$(release_files) $(abspath $(EQ_DIR))/release_$(UNIT).sv,$(call unit_parameters,$(UNIT)),$(call unit_clocks,$(UNIT)),$(call unit_resets,$(UNIT))) \
	      || status=$$?; \
	    echo "release $$status $$(( $$(date +%s) - begin ))" >> $@.new; \
	  fi
	@mv $@.new $@
	@echo "release-compare-units: $(UNIT) done, $$(tr '\n' ' ' < $@)"

# Broken copies, each with one line of a changed unit altered
# The top's copy drives scan_out[0] high, which the bench never looks at, so only the
# comparison can fail on it. The control copy answers a read of ALARM_MASK with its
# complement, and the spectrum copy joins the mask term of the alarm set with an OR, so
# that the alarm rises after reset whatever the band power.
RELEASE_BROKEN_COPIES := top control spectrum
RELEASE_BAD_RUN := test-registers
RELEASE_BROKEN_top_UNIT := lichinga_sjm
RELEASE_BROKEN_top_FIND := assign scan_out = '0;
RELEASE_BROKEN_top_REPLACE := assign scan_out = 16'h0001;
RELEASE_BROKEN_top_PORT := scan_out
RELEASE_BROKEN_control_UNIT := sjm_control
RELEASE_BROKEN_control_FIND := 16'h000F: register_data[15:0] = alarm_mask;
RELEASE_BROKEN_control_REPLACE := 16'h000F: register_data[15:0] = ~alarm_mask;
RELEASE_BROKEN_control_PORT := cfg_out_data
RELEASE_BROKEN_spectrum_UNIT := sjm_spectrum
RELEASE_BROKEN_spectrum_FIND := & ~alarm_mask_used[out_phase];
RELEASE_BROKEN_spectrum_REPLACE := | ~alarm_mask_used[out_phase];
RELEASE_BROKEN_spectrum_PORT := alarm

broken_root = $(RELEASE_DIR)/broken_$(1)
broken_status = $(call broken_root,$(1))/units/$(RELEASE_BROKEN_$(1)_UNIT).status

define broken_copy
	rm -rf $(call broken_root,$(1))
	python3 $(RELEASE_COMPARE) broken $(call broken_root,$(1)) rtl/$(RELEASE_BROKEN_$(1)_UNIT).sv \
	  "$(RELEASE_BROKEN_$(1)_FIND)" "$(RELEASE_BROKEN_$(1)_REPLACE)"

endef

release-broken:
	$(foreach copy,$(RELEASE_BROKEN_COPIES),$(call broken_copy,$(copy)))

# The comparison must fail on each broken copy and name the port that differs
define sim_bad_check
	@if python3 $(RELEASE_COMPARE) summary $(RELEASE_DIR)/sim_bad_$(1) $(RELEASE_BAD_RUN) --version $(RELEASE_VERSION) \
	    > $(RELEASE_DIR)/sim_bad_$(1)/summary.txt; then \
	  cat $(RELEASE_DIR)/sim_bad_$(1)/summary.txt; \
	  echo "release-compare-sim-bad: the comparison passed on the broken copy $(1)"; exit 1; \
	fi
	@grep -m2 'release compare: .* $(RELEASE_BROKEN_$(1)_PORT) is .*, release $(RELEASE_VERSION) gives' \
	  $(RELEASE_DIR)/sim_bad_$(1)/$(RELEASE_BAD_RUN).log \
	  || { echo "release-compare-sim-bad: no mismatch on $(RELEASE_BROKEN_$(1)_PORT) for the broken copy $(1)"; exit 1; }
	@echo "release-compare-sim-bad: the comparison failed on $(RELEASE_BROKEN_$(1)_PORT) of the broken copy $(1), as it must"

endef

define sim_bad_wrapper
	python3 $(RELEASE_COMPARE) wrapper --current $(call broken_root,$(1)) --current-note "a broken copy of " \
	  --release $(RELEASE_RTL) --version $(RELEASE_VERSION) --out $(RELEASE_DIR)/sim_bad_$(1) $(CELL_MODELS)

endef

release-compare-sim-bad: release-rtl release-broken
	$(foreach copy,$(RELEASE_BROKEN_COPIES),$(call sim_bad_wrapper,$(copy)))
	$(MAKE) --no-print-directory -k -j $(RELEASE_JOBS) THREADS=1 \
	  $(foreach copy,$(RELEASE_BROKEN_COPIES),$(RELEASE_DIR)/sim_bad_$(copy)/$(RELEASE_BAD_RUN).log)
	$(foreach copy,$(RELEASE_BROKEN_COPIES),$(call sim_bad_check,$(copy)))

# The proof of each broken unit must end in a difference, not merely fail to decide
define units_bad_check
	@if python3 $(RELEASE_COMPARE) unit-summary $(dir $(call broken_status,$(1))) $(RELEASE_BROKEN_$(1)_UNIT) \
	    --version $(RELEASE_VERSION) > $(dir $(call broken_status,$(1)))summary.txt; then \
	  cat $(dir $(call broken_status,$(1)))summary.txt; \
	  echo "release-compare-units-bad: the proof passed on the broken copy $(1)"; exit 1; \
	fi
	@cat $(dir $(call broken_status,$(1)))summary.txt
	@grep -q '^release 1 ' $(call broken_status,$(1)) \
	  || { echo "release-compare-units-bad: the proof of the broken copy $(1) did not end in a difference"; exit 1; }
	@echo "release-compare-units-bad: the proof of $(RELEASE_BROKEN_$(1)_UNIT) found the difference of the broken copy $(1), as it must"

endef

release-compare-units-bad: release-rtl release-broken
	$(MAKE) --no-print-directory -k -j $(RELEASE_JOBS) THREADS=1 \
	  $(foreach copy,$(RELEASE_BROKEN_COPIES),$(call broken_status,$(copy)))
	$(foreach copy,$(RELEASE_BROKEN_COPIES),$(call units_bad_check,$(copy)))
