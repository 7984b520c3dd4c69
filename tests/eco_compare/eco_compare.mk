# Comparison of release 1.2 with release 1.1
# Release 1.2 is the patched copy that eco-src writes, release 1.1 the frozen RTL of this
# checkout. Both checks must also fail on broken copies of the patched RTL.
ECO_COMPARE := tests/eco_compare/eco_compare.py
ECO_COMPARE_DIR := $(BUILD)/eco_compare
ECO_COMPARE_RUNS := $(shell python3 $(ECO_COMPARE) runs)
ECO_COMPARE_JOBS ?= 8

# The registers run writes 0xFFFFFFFF to 0x000F and reads it back, and no other difference is expected
ECO_COMPARE_EXPECT := test-registers=alarm_mask_read

.PHONY: eco-compare eco-compare-sim eco-compare-units eco-compare-sim-bad eco-compare-units-bad

# Run the proofs and then the bench runs, so that the two never share the threads
eco-compare:
	@status=0; \
	  $(MAKE) --no-print-directory eco-compare-units || status=1; \
	  $(MAKE) --no-print-directory eco-compare-sim || status=1; \
	  exit $$status

# Broken copies of the patched RTL
# The read copy answers 0x000F with the mask's complement. The alarm copy joins the mask
# term with an OR, so that an unmasked phase sets the alarm whatever its band power, and the
# polarity copy sets the alarm for masked phases alone. The proof needs a trace of some
# 17,000 steps to show the polarity copy and may not find it in its budget, so only the
# bench runs take that one.
ECO_BROKEN_read_FILE := sjm_control.sv
ECO_BROKEN_read_FIND := 16'h000F: register_data[15:0] = alarm_mask;
ECO_BROKEN_read_REPLACE := 16'h000F: register_data[15:0] = ~alarm_mask;
ECO_BROKEN_alarm_FILE := sjm_spectrum.sv
ECO_BROKEN_alarm_FIND := & ~alarm_mask_used[out_phase];
ECO_BROKEN_alarm_REPLACE := | ~alarm_mask_used[out_phase];
ECO_BROKEN_polarity_FILE := sjm_spectrum.sv
ECO_BROKEN_polarity_FIND := & ~alarm_mask_used[out_phase];
ECO_BROKEN_polarity_REPLACE := & alarm_mask_used[out_phase];

eco_broken_files = $(addprefix $(ECO_COMPARE_DIR)/broken_$(1)/,$(notdir $(ECO_RTL_FILES)))

define eco_broken_copy
	rm -rf $(ECO_COMPARE_DIR)/broken_$(1)
	python3 $(ECO_COMPARE) broken $(ECO_COMPARE_DIR)/broken_$(1) $(ECO_BROKEN_$(1)_FILE) \
	  "$(ECO_BROKEN_$(1)_FIND)" "$(ECO_BROKEN_$(1)_REPLACE)" --files $(ECO_RTL_FILES)
endef

# Bench runs on the wrapper, which runs release 1.2 beside release 1.1 and compares every output
$(ECO_COMPARE_DIR)/%.log: FORCE
	@echo "eco-compare: run $(notdir $*) in $(dir $@)"
	@status=0; begin=$$(date +%s); \
	  $(call simulate,$(dir $@)files.f,$(BENCH_TOP),$$(python3 $(ECO_COMPARE) plusargs $(notdir $*)),$@.out) \
	  > /dev/null || status=$$?; \
	  { cat $@.out; echo "simulator exit $$status"; echo "simulator seconds $$(( $$(date +%s) - begin ))"; } > $@; \
	  rm -f $@.out; \
	  echo "eco-compare: run $(notdir $*) ended, $$(grep -m1 '^ECO COMPARE' $@ || echo 'no comparison summary')"

eco-compare-sim: eco-src
	python3 $(ECO_COMPARE) wrapper --patched $(ECO_RTL_FILES) --frozen $(RTL_FILES) --out $(ECO_COMPARE_DIR)/sim \
	  --models $(CELL_MODELS)
	rm -f $(ECO_COMPARE_DIR)/sim/*.log
	$(MAKE) --no-print-directory -k -j $(ECO_COMPARE_JOBS) THREADS=1 \
	  $(addprefix $(ECO_COMPARE_DIR)/sim/,$(addsuffix .log,$(ECO_COMPARE_RUNS)))
	python3 $(ECO_COMPARE) summary $(ECO_COMPARE_DIR)/sim $(ECO_COMPARE_RUNS) --expect $(ECO_COMPARE_EXPECT) \
	  | tee $(ECO_COMPARE_DIR)/sim/summary.txt

# The comparison must fail on each broken copy and name the output that differs:
# $(call eco_sim_bad,COPY,RUN,PORT)
define eco_sim_bad
	$(call eco_broken_copy,$(1))
	python3 $(ECO_COMPARE) wrapper --patched $(call eco_broken_files,$(1)) --frozen $(RTL_FILES) \
	  --note "a broken copy of release 1.2 " --out $(ECO_COMPARE_DIR)/sim_bad_$(1) --models $(CELL_MODELS)
	$(MAKE) --no-print-directory THREADS=1 $(ECO_COMPARE_DIR)/sim_bad_$(1)/$(2).log
	@if python3 $(ECO_COMPARE) summary $(ECO_COMPARE_DIR)/sim_bad_$(1) $(2) --expect $(ECO_COMPARE_EXPECT) \
	    > $(ECO_COMPARE_DIR)/sim_bad_$(1)/summary.txt; then \
	  cat $(ECO_COMPARE_DIR)/sim_bad_$(1)/summary.txt; \
	  echo "eco-compare-sim-bad: the comparison passed on the broken copy $(1)"; exit 1; \
	fi
	@cat $(ECO_COMPARE_DIR)/sim_bad_$(1)/summary.txt
	@grep -m3 'eco compare: .* $(3) is .*not explained by ALARM_MASK' $(ECO_COMPARE_DIR)/sim_bad_$(1)/$(2).log \
	  || { echo "eco-compare-sim-bad: no unexplained difference on $(3) for the broken copy $(1)"; exit 1; }
	@echo "eco-compare-sim-bad: the comparison failed on $(3) of the broken copy $(1), as it must"
endef

eco-compare-sim-bad: eco-src
	$(call eco_sim_bad,read,test-registers,cfg_out_data)
	$(call eco_sim_bad,alarm,test-registers,alarm)
	$(call eco_sim_bad,polarity,test-hold,alarm)

# Proofs unit by unit
# Each proof wraps the unit twice with the same ports and instance name: release 1.2's with
# the held inputs tied to 0, and release 1.1's. The wrapper of release 1.2 is synthesized,
# and its netlist is proved equal to its own RTL and then, from reset, to release 1.1's.
# The mask is a register of sjm_control that a write sets, so no held input keeps it at 0
# there: one proof leaves out the outputs that the mask reaches, the other holds the opcode
# bit that every write packet needs.
ECO_UNIT_OUT ?= $(ECO_COMPARE_DIR)/units
ECO_UNIT_RTL ?= $(ECO_RTL_FILES)
ECO_UNIT_SECONDS ?= 1200
ECO_UNIT_JOBS ?= 3
ECO_UNIT_PROOFS ?= spectrum_mask_clear control_outputs control_reads
ECO_UNIT_NOTE ?= lichinga_sjm, whose change joins the mask of sjm_control to sjm_spectrum, and the words \
  that sjm_control answers after a write packet (rsp_data[15:0] and alarm_mask)

ECO_UNIT_spectrum_mask_clear := sjm_spectrum
ECO_HELD_spectrum_mask_clear := alarm_mask
ECO_UNIT_control_outputs := sjm_control
ECO_REMOVED_control_outputs := rsp_data[15:0] alarm_mask
ECO_UNIT_control_reads := sjm_control
ECO_HELD_control_reads := req_data[28]
ECO_ZERO_control_reads := alarm_mask

eco_quoted = $(foreach item,$(1),'$(item)')

$(ECO_UNIT_OUT)/%.status: EQ_DIR = $(ECO_UNIT_OUT)/$*
$(ECO_UNIT_OUT)/%.status: RELEASE_UNIT_SECONDS = $(ECO_UNIT_SECONDS)
$(ECO_UNIT_OUT)/%.status: FORCE
	@rm -rf $(EQ_DIR) $@ $@.new
	@mkdir -p $(EQ_DIR)
	@python3 $(ECO_COMPARE) unit-wrappers $* $(ECO_UNIT_$*) --out $(EQ_DIR) \
	  --patched $(filter %/$(ECO_UNIT_$*).sv,$(ECO_UNIT_RTL)) --frozen $(filter %/$(ECO_UNIT_$*).sv,$(RTL_FILES)) \
	  --held $(call eco_quoted,$(ECO_HELD_$*)) --removed $(call eco_quoted,$(ECO_REMOVED_$*)) \
	  --zero $(call eco_quoted,$(ECO_ZERO_$*)) --reset-stage core_rst_n clk

# Synthesize release 1.2's wrapper
	@echo "eco-compare-units: $* synthesis"
	@begin=$$(date +%s); status=0; \
	  $(call synthesize_unit,v12_$*,$(EQ_DIR)/synth,MAC_LANES=$(MAC_LANES),$(ECO_UNIT_RTL) $(EQ_DIR)/v12_$*.sv,$(EQ_DIR)/synth.log) \
	    || status=$$?; \
	  test -s $(EQ_DIR)/synth/v12_$*.v || status=5; \
	  echo "synthesis $$status $$(( $$(date +%s) - begin ))" >> $@.new

# Prove the netlist equal to release 1.2's wrapper, then to release 1.1's from reset
	@begin=$$(date +%s); status=0; \
	  if grep -q '^synthesis 0 ' $@.new; then \
	    echo "eco-compare-units: $* netlist against release 1.2"; \
	    $(call prove_equal_unit,patched,$(EQ_DIR)/synth/v12_$*.v,$(EQ_DIR)/synth/stages,v12_$*,v12_$*,.,$(ECO_UNIT_RTL) $(EQ_DIR)/v12_$*.sv,MAC_LANES=$(MAC_LANES),clk,) \
	      || status=$$?; \
	    echo "patched $$status $$(( $$(date +%s) - begin ))" >> $@.new; \
	    begin=$$(date +%s); status=0; \
	    echo "eco-compare-units: $* netlist against release 1.1 from reset"; \
	    $(call prove_equal_unit,frozen,$(EQ_DIR)/synth/v12_$*.v,$(EQ_DIR)/synth/stages,v12_$*,v11_$*,.,$(RTL_FILES) $(EQ_DIR)/v11_$*.sv,MAC_LANES=$(MAC_LANES),clk,core_rst_n) \
	      || status=$$?; \
	    echo "frozen $$status $$(( $$(date +%s) - begin ))" >> $@.new; \
	  fi
	@mv $@.new $@
	@echo "eco-compare-units: $* done, $$(tr '\n' ' ' < $@)"

eco-compare-units: eco-src
	@rm -f $(ECO_UNIT_OUT)/*.status
	$(MAKE) --no-print-directory -k -j $(ECO_UNIT_JOBS) THREADS=1 $(addprefix $(ECO_UNIT_OUT)/,$(addsuffix .status,$(ECO_UNIT_PROOFS)))
	@mkdir -p $(ECO_UNIT_OUT)
	python3 $(ECO_COMPARE) unit-summary $(ECO_UNIT_OUT) $(foreach proof,$(ECO_UNIT_PROOFS),$(proof)=$(ECO_UNIT_$(proof))) \
	  --left '$(ECO_UNIT_NOTE)' | tee $(ECO_UNIT_OUT)/summary.txt

# The proof must find the difference of each broken copy, and the target must fail on it:
# $(call eco_units_bad,COPY,PROOF)
define eco_units_bad
	$(call eco_broken_copy,$(1))
	@status=0; \
	  $(MAKE) --no-print-directory ECO_UNIT_PROOFS=$(2) ECO_UNIT_RTL="$(call eco_broken_files,$(1))" \
	    ECO_UNIT_OUT=$(ECO_COMPARE_DIR)/broken_$(1)/units ECO_UNIT_NOTE= eco-compare-units || status=$$?; \
	  if [ $$status -eq 0 ]; then echo "eco-compare-units-bad: the target passed on the broken copy $(1)"; exit 1; fi
	@grep -q '^frozen 1 ' $(ECO_COMPARE_DIR)/broken_$(1)/units/$(2).status \
	  || { echo "eco-compare-units-bad: the proof $(2) of the broken copy $(1) did not end in a difference"; exit 1; }
	@echo "eco-compare-units-bad: the proof $(2) found the difference of the broken copy $(1), as it must"
endef

eco-compare-units-bad: eco-src
	$(call eco_units_bad,read,control_reads)
	$(call eco_units_bad,alarm,spectrum_mask_clear)
