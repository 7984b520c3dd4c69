# Comparison of release 1.4 with release 1.3
# Release 1.4 is the patched copy that eco-src writes under the build folder, and release 1.3
# is the locked RTL of rtl/. The bench is the locked one of design.json.
RELEASE_VERSION := 1.4
BASE_VERSION := 1.3
RELEASE_COMPARE := tests/release_compare/release_compare.py
RELEASE_DIR := $(BUILD)/release_compare
RELEASE_ROOT = $(ECO_SRC)
RELEASE_DESIGN := eco/design.json
RELEASE_FILES = $(shell python3 $(RELEASE_COMPARE) files --design $(RELEASE_DESIGN) --root $(RELEASE_ROOT))
RELEASE_RUNS := $(shell python3 $(RELEASE_COMPARE) runs)
RELEASE_JOBS ?= 4
release_versions = --version $(RELEASE_VERSION) --base-version $(BASE_VERSION)

.PHONY: release-compare release-compare-sim release-compare-units release-compare-sim-bad release-compare-units-bad \
  release-broken

# Units proved, the top first since it takes longest
# A module whose text differs between the releases and is missing here fails the comparison.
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

# What each proof against release 1.3 leaves out of release 1.4
# The top's masked_over register is cut from its loads, which a tie cell holds at 0, the
# engine's masked_over output becomes an internal wire, and control's masked_over input is
# held at 0 in both designs. The fanout of the flag must then end at these outputs alone.
UNIT_CUT_lichinga_sjm := --register u_spectrum.masked_over
UNIT_CUT_sjm_spectrum := --port masked_over
UNIT_CUT_PORTS_sjm_spectrum := masked_over
UNIT_HELD_sjm_control := masked_over
UNIT_FLAG_lichinga_sjm := --register u_spectrum.masked_over --expect 'cfg_out_data[6]'
UNIT_FLAG_sjm_spectrum := --register masked_over --expect masked_over
UNIT_FLAG_sjm_control := --input masked_over --expect 'rsp_data[6]'

release_units_listed = python3 $(RELEASE_COMPARE) changed --design $(RELEASE_DESIGN) --root $(RELEASE_ROOT) \
  $(release_versions) $(RELEASE_UNITS)

define release_sim_wrapper
	python3 $(RELEASE_COMPARE) wrapper --design $(RELEASE_DESIGN) --root $(RELEASE_ROOT) --new-root $(RELEASE_ROOT) \
	  $(release_versions) --out $(RELEASE_DIR)/sim $(CELL_MODELS)
endef

release_unit_summary = python3 $(RELEASE_COMPARE) unit-summary $(RELEASE_UNIT_OUT) $(RELEASE_UNITS) \
  $(release_versions) | tee $(RELEASE_UNIT_OUT)/summary.txt
release_sim_summary = python3 $(RELEASE_COMPARE) summary $(RELEASE_DIR)/sim $(RELEASE_RUNS) \
  $(release_versions) | tee $(RELEASE_DIR)/sim/summary.txt

# Proofs and bench runs share one pool of jobs, one thread each
release-compare: eco-src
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

release-compare-sim: eco-src
	$(release_sim_wrapper)
	@rm -f $(RELEASE_SIM_LOGS)
	@begin=$$(date +%s); status=0; \
	  $(MAKE) --no-print-directory -k -j $(RELEASE_JOBS) THREADS=1 $(RELEASE_SIM_LOGS) || status=1; \
	  $(release_sim_summary) || status=1; \
	  echo "release-compare-sim: $$(( $$(date +%s) - begin )) s"; \
	  exit $$status

release-compare-units: eco-src
	$(release_units_listed)
	@rm -f $(RELEASE_UNIT_STATUS)
	@mkdir -p $(RELEASE_UNIT_OUT)
	@begin=$$(date +%s); status=0; \
	  $(MAKE) --no-print-directory -k -j $(RELEASE_JOBS) THREADS=1 $(RELEASE_UNIT_STATUS) || status=1; \
	  $(release_unit_summary) || status=1; \
	  echo "release-compare-units: $$(( $$(date +%s) - begin )) s"; \
	  exit $$status

# Bench runs on the wrapper, which runs release 1.4 beside release 1.3 and compares every output
$(RELEASE_DIR)/%.log: FORCE
	@echo "release-compare: run $(notdir $*) in $(dir $@)"
	@status=0; begin=$$(date +%s); \
	  $(call simulate,$(dir $@)files.f,$(BENCH_TOP),$$(python3 $(RELEASE_COMPARE) plusargs $(notdir $*)),$@.out) \
	  > /dev/null || status=$$?; \
	  { cat $@.out; echo "simulator exit $$status"; echo "simulator seconds $$(( $$(date +%s) - begin ))"; } > $@; \
	  rm -f $@.out; \
	  echo "release-compare: run $(notdir $*) ended, $$(grep -m1 '^RELEASE COMPARE [PF]' $@ || echo 'no comparison summary')"

# Proof of one unit
# The unit of release 1.4 is synthesized alone and proved equal to its own RTL. Its netlist,
# with the new bit cut, is then proved from its resets equal to a renamed copy of release
# 1.3's module, and the flag's fanout is followed to the outputs. A status file under a
# broken copy's folder takes that copy's RTL.
unit_root = $(if $(filter broken_%,$(firstword $(subst /, ,$(1)))),$(RELEASE_DIR)/$(firstword $(subst /, ,$(1))),$(RELEASE_ROOT))

$(RELEASE_DIR)/%.status: EQ_DIR = $(RELEASE_DIR)/$*
$(RELEASE_DIR)/%.status: UNIT = $(notdir $*)
$(RELEASE_DIR)/%.status: UNIT_RTL = $(call unit_root,$*)
$(RELEASE_DIR)/%.status: FORCE
	@rm -rf $(EQ_DIR) $@ $@.new
	@mkdir -p $(EQ_DIR)
	@python3 $(RELEASE_COMPARE) unit-wrapper $(UNIT) --new-root $(UNIT_RTL) --cut $(UNIT_CUT_PORTS_$(UNIT)) \
	  $(release_versions) --out $(EQ_DIR)/base_$(UNIT).sv

# Synthesize the unit alone
	@echo "release-compare-units: $(UNIT) synthesis from $(UNIT_RTL)"
	@begin=$$(date +%s); status=0; \
	  $(call synthesize_unit,$(UNIT),$(EQ_DIR)/synth,$(call unit_parameters,$(UNIT)),$(addprefix $(UNIT_RTL)/,$(RELEASE_FILES)),$(EQ_DIR)/synth.log) \
	    || status=$$?; \
	  test -s $(EQ_DIR)/synth/$(UNIT).v || status=5; \
	  echo "synthesis $$status $$(( $$(date +%s) - begin ))" >> $@.new

# Prove the netlist equal to its own RTL
	@begin=$$(date +%s); status=0; \
	  if grep -q '^synthesis 0 ' $@.new; then \
	    echo "release-compare-units: $(UNIT) netlist against its RTL"; \
	    $(call prove_equal_unit,rtl,$(EQ_DIR)/synth/$(UNIT).v,$(EQ_DIR)/synth/stages,$(UNIT),$(UNIT),$(UNIT_RTL),$(RELEASE_FILES),$(call unit_parameters,$(UNIT)),$(call unit_clocks,$(UNIT)),) \
	      || status=$$?; \
	    echo "rtl $$status $$(( $$(date +%s) - begin ))" >> $@.new; \
	  fi

# Cut the new bit, then prove the netlist equal to release 1.3's from reset
	@begin=$$(date +%s); status=0; \
	  if grep -q '^synthesis 0 ' $@.new; then \
	    python3 $(RELEASE_COMPARE) cut $(EQ_DIR)/synth/$(UNIT).v $(EQ_DIR)/cut/$(UNIT).v $(UNIT_CUT_$(UNIT)) \
	      > $(EQ_DIR)/cut.log 2>&1 || status=$$?; \
	    cat $(EQ_DIR)/cut.log; \
	    echo "cut $$status $$(( $$(date +%s) - begin ))" >> $@.new; \
	  fi
	@begin=$$(date +%s); status=0; \
	  if grep -q '^cut 0 ' $@.new; then \
	    echo "release-compare-units: $(UNIT) netlist against release $(BASE_VERSION) from reset$(if $(UNIT_HELD_$(UNIT)), with $(UNIT_HELD_$(UNIT)) held at 0)"; \
	    $(call prove_equal_unit,base,$(EQ_DIR)/cut/$(UNIT).v,$(EQ_DIR)/synth/stages,$(UNIT),base_$(UNIT),.,$(RTL_FILES) $(abspath $(EQ_DIR))/base_$(UNIT).sv,$(call unit_parameters,$(UNIT)),$(call unit_clocks,$(UNIT)),$(call unit_resets,$(UNIT)),$(UNIT_HELD_$(UNIT))) \
	      || status=$$?; \
	    echo "base $$status $$(( $$(date +%s) - begin ))" >> $@.new; \
	  fi

# Follow the flag through the uncut netlist to the outputs that it reaches
	@begin=$$(date +%s); status=0; \
	  if grep -q '^synthesis 0 ' $@.new; then \
	    python3 $(RELEASE_COMPARE) fanout $(EQ_DIR)/synth/$(UNIT).v --lib $(SLOW_LIB) $(SRAM_SLOW_LIB) $(UNIT_FLAG_$(UNIT)) \
	      > $(EQ_DIR)/fanout.log 2>&1 || status=$$?; \
	    cat $(EQ_DIR)/fanout.log; \
	    echo "fanout $$status $$(( $$(date +%s) - begin ))" >> $@.new; \
	  fi
	@mv $@.new $@
	@echo "release-compare-units: $(UNIT) done, $$(tr '\n' ' ' < $@)"

# Broken copies of release 1.4, each with one line altered
# The proofs find the first three, and the fanout of the flag the next two. Neither can see
# the last two: one sets the flag at the wrong compare, and the other differs only after a
# whole transform, deeper than the proof of the engine reaches.
RELEASE_BROKEN_COPIES := top control spectrum status_bit register unmasked masked_alarm
RELEASE_PROOF_COPIES := top control spectrum status_bit register
RELEASE_BROKEN_top_STEP := base
RELEASE_BROKEN_control_STEP := base
RELEASE_BROKEN_spectrum_STEP := base
RELEASE_BROKEN_status_bit_STEP := fanout
RELEASE_BROKEN_register_STEP := fanout

# The top drives scan_out[0] high, which the bench never looks at
RELEASE_BROKEN_top_UNIT := lichinga_sjm
RELEASE_BROKEN_top_FIND := assign scan_out = '0;
RELEASE_BROKEN_top_REPLACE := assign scan_out = 16'h0001;
RELEASE_BROKEN_top_RUN := test-registers
RELEASE_BROKEN_top_EXPECT := scan_out is

# STATUS bit 6 reads the complement of the flag, so 1 with no mask set
RELEASE_BROKEN_control_UNIT := sjm_control
RELEASE_BROKEN_control_FIND := {masked_over, alarm_out,
RELEASE_BROKEN_control_REPLACE := {~masked_over, alarm_out,
RELEASE_BROKEN_control_RUN := test-registers
RELEASE_BROKEN_control_EXPECT := STATUS bit 6 reads 1 in the data word at address 0003 while every transform since rst_n has taken a mask of 0

# The alarm's mask term is joined with an OR, so the alarm rises after reset whatever the band power
RELEASE_BROKEN_spectrum_UNIT := sjm_spectrum
RELEASE_BROKEN_spectrum_FIND := & ~alarm_mask_used[out_phase];
RELEASE_BROKEN_spectrum_REPLACE := | ~alarm_mask_used[out_phase];
RELEASE_BROKEN_spectrum_RUN := test-registers
RELEASE_BROKEN_spectrum_EXPECT := alarm is

# STATUS bit 5 reads the flag as well as the alarm
RELEASE_BROKEN_status_bit_UNIT := sjm_control
RELEASE_BROKEN_status_bit_FIND := {masked_over, alarm_out,
RELEASE_BROKEN_status_bit_REPLACE := {masked_over, alarm_out | masked_over,
RELEASE_BROKEN_status_bit_RUN := test-mask
RELEASE_BROKEN_status_bit_EXPECT := bits 00000060 differ, in the data word at address 0003

# ALARM_PHASES reads the flag in bit 16
RELEASE_BROKEN_register_UNIT := sjm_control
RELEASE_BROKEN_register_FIND := 16'h000E: register_data[15:0] = alarm_phases;
RELEASE_BROKEN_register_REPLACE := 16'h000E: register_data[16:0] = {masked_over, alarm_phases};
RELEASE_BROKEN_register_RUN := test-mask
RELEASE_BROKEN_register_EXPECT := bits 00010000 differ, in the data word at address 000e

# The flag loses its mask term, so an unmasked phase over the threshold sets it
RELEASE_BROKEN_unmasked_UNIT := sjm_spectrum
RELEASE_BROKEN_unmasked_FIND := (band_sum > threshold_used) & alarm_mask_used[out_phase];
RELEASE_BROKEN_unmasked_REPLACE := (band_sum > threshold_used);
RELEASE_BROKEN_unmasked_RUN := test-band
RELEASE_BROKEN_unmasked_EXPECT := while every transform since rst_n has taken a mask of 0

# The alarm loses its mask term, so a masked phase raises it
RELEASE_BROKEN_masked_alarm_UNIT := sjm_spectrum
RELEASE_BROKEN_masked_alarm_FIND := (band_sum > threshold_used) & ~alarm_mask_used[out_phase];
RELEASE_BROKEN_masked_alarm_REPLACE := (band_sum > threshold_used);
RELEASE_BROKEN_masked_alarm_RUN := test-mask
RELEASE_BROKEN_masked_alarm_EXPECT := alarm is

broken_root = $(RELEASE_DIR)/broken_$(1)
broken_status = $(call broken_root,$(1))/units/$(RELEASE_BROKEN_$(1)_UNIT).status

define broken_copy
	rm -rf $(call broken_root,$(1))
	python3 $(RELEASE_COMPARE) broken $(call broken_root,$(1)) rtl/$(RELEASE_BROKEN_$(1)_UNIT).sv \
	  "$(RELEASE_BROKEN_$(1)_FIND)" "$(RELEASE_BROKEN_$(1)_REPLACE)" --root $(RELEASE_ROOT) --files $(RELEASE_FILES)

endef

release-broken: eco-src
	$(foreach copy,$(RELEASE_BROKEN_COPIES),$(call broken_copy,$(copy)))

# The comparison must fail on each broken copy and name the difference
define sim_bad_check
	@if python3 $(RELEASE_COMPARE) summary $(RELEASE_DIR)/sim_bad_$(1) $(RELEASE_BROKEN_$(1)_RUN) $(release_versions) \
	    > $(RELEASE_DIR)/sim_bad_$(1)/summary.txt; then \
	  cat $(RELEASE_DIR)/sim_bad_$(1)/summary.txt; \
	  echo "release-compare-sim-bad: the comparison passed on the broken copy $(1)"; exit 1; \
	fi
	@grep -m2 -F '$(RELEASE_BROKEN_$(1)_EXPECT)' $(RELEASE_DIR)/sim_bad_$(1)/$(RELEASE_BROKEN_$(1)_RUN).log \
	  || { echo "release-compare-sim-bad: no mismatch '$(RELEASE_BROKEN_$(1)_EXPECT)' for the broken copy $(1)"; exit 1; }
	@grep -m1 '^RELEASE COMPARE FAIL' $(RELEASE_DIR)/sim_bad_$(1)/$(RELEASE_BROKEN_$(1)_RUN).log
	@echo "release-compare-sim-bad: the comparison failed on the broken copy $(1) in run $(RELEASE_BROKEN_$(1)_RUN), as it must"

endef

define sim_bad_wrapper
	python3 $(RELEASE_COMPARE) wrapper --design $(RELEASE_DESIGN) --root $(RELEASE_ROOT) --new-root $(call broken_root,$(1)) \
	  --note "a broken copy of " $(release_versions) --out $(RELEASE_DIR)/sim_bad_$(1) $(CELL_MODELS)

endef

release-compare-sim-bad: release-broken
	$(foreach copy,$(RELEASE_BROKEN_COPIES),$(call sim_bad_wrapper,$(copy)))
	$(MAKE) --no-print-directory -k -j $(RELEASE_JOBS) THREADS=1 \
	  $(foreach copy,$(RELEASE_BROKEN_COPIES),$(RELEASE_DIR)/sim_bad_$(copy)/$(RELEASE_BROKEN_$(copy)_RUN).log)
	$(foreach copy,$(RELEASE_BROKEN_COPIES),$(call sim_bad_check,$(copy)))

# The proof of each broken unit must end in a difference, not merely fail to decide
define units_bad_check
	@if python3 $(RELEASE_COMPARE) unit-summary $(dir $(call broken_status,$(1))) $(RELEASE_BROKEN_$(1)_UNIT) \
	    $(release_versions) > $(dir $(call broken_status,$(1)))summary.txt; then \
	  cat $(dir $(call broken_status,$(1)))summary.txt; \
	  echo "release-compare-units-bad: the proof passed on the broken copy $(1)"; exit 1; \
	fi
	@cat $(dir $(call broken_status,$(1)))summary.txt
	@grep -q '^$(RELEASE_BROKEN_$(1)_STEP) 1 ' $(call broken_status,$(1)) \
	  || { echo "release-compare-units-bad: the broken copy $(1) did not end in a difference at step $(RELEASE_BROKEN_$(1)_STEP)"; exit 1; }
	@echo "release-compare-units-bad: $(RELEASE_BROKEN_$(1)_UNIT) of the broken copy $(1) failed at step $(RELEASE_BROKEN_$(1)_STEP), as it must"

endef

release-compare-units-bad: release-broken
	$(MAKE) --no-print-directory -k -j $(RELEASE_JOBS) THREADS=1 \
	  $(foreach copy,$(RELEASE_PROOF_COPIES),$(call broken_status,$(copy)))
	$(foreach copy,$(RELEASE_PROOF_COPIES),$(call units_bad_check,$(copy)))
