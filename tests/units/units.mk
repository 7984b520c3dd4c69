# Unit benches and proofs
# Each bench runs one unit, or the core units around control, against what the
# documents say the unit must do, and must fail with its message on a broken copy
# of the RTL that the locked bench cannot catch. The phase unit's two copies change
# nothing that any port can show, so they are proved equal to the RTL from reset.
UNIT_DIR := $(BUILD)/units
UNIT_SECONDS ?= 60

UNIT_BENCHES := mac_lane capture timestamps spectrum_read

# The MAC lane alone, with two lanes on one residual stream
UNIT_TOP_mac_lane := sjm_mac_lane_tb
UNIT_RTL_mac_lane := rtl/sjm_mac_lane.sv
UNIT_BAD_mac_lane := saturation_value
UNIT_MESSAGE_mac_lane := mac-lane: FAIL negative bound: bin 32 gives

# The capture switch with its banks
UNIT_TOP_capture := sjm_capture_tb
UNIT_RTL_capture := rtl/sjm_clock_gate.sv rtl/sjm_sram_256x32.sv rtl/sjm_capture.sv
UNIT_BAD_capture := grant_in_capture
UNIT_MESSAGE_capture := capture: FAIL control read granted during a capture

# Control with the counter, the capture switch and the spectrum engine, past sample 2^24
UNIT_TOP_timestamps := sjm_timestamp_tb
UNIT_RTL_timestamps := rtl/sjm_reset_sync.sv rtl/sjm_clock_gate.sv rtl/sjm_sram_256x32.sv rtl/sjm_ingress.sv \
  rtl/sjm_capture.sv rtl/sjm_mac_lane.sv rtl/sjm_spectrum.sv rtl/sjm_control.sv
UNIT_BAD_timestamps := capture_time_bit_24
UNIT_MESSAGE_timestamps := timestamps: FAIL CAPTURE_TIME reads .*: bit 24 differs

# The spectrum engine with its banks, read by control while transforms run
UNIT_TOP_spectrum_read := sjm_spectrum_read_tb
UNIT_RTL_spectrum_read := rtl/sjm_clock_gate.sv rtl/sjm_sram_256x32.sv rtl/sjm_mac_lane.sv rtl/sjm_spectrum.sv
UNIT_BAD_spectrum_read := read_grant_busy
UNIT_MESSAGE_spectrum_read := spectrum-read: FAIL control read of offset [0-9]* granted while the engine

.PHONY: unit-benches unit-phase-proofs unit-phase-proofs-bad \
  $(addprefix unit-bench-,$(UNIT_BENCHES)) $(addsuffix -bad,$(addprefix unit-bench-,$(UNIT_BENCHES)))

# Run a bench on RTL files below a root: $(call unit_run,NAME,ROOT,DIR)
define unit_run
	@mkdir -p $(3)
	@printf '%s\n' +define+FUNCTIONAL $(CELL_MODELS) $(addprefix $(2)/,$(UNIT_RTL_$(1))) tests/units/$(UNIT_TOP_$(1)).sv \
	  > $(3)/files.f
	@begin=$$(date +%s); status=0; \
	  timeout $(UNIT_SECONDS) bash -o pipefail -c \
	    '$(call simulate,$(3)/files.f,$(UNIT_TOP_$(1)),,$(3)/run.log)' || status=$$?; \
	  echo "simulator exit $$status after $$(( $$(date +%s) - begin )) s" | tee -a $(3)/run.log
endef

$(addprefix unit-bench-,$(UNIT_BENCHES)): unit-bench-%:
	@echo "unit-benches: $*, log $(UNIT_DIR)/$*/run.log"
	$(call unit_run,$*,.,$(UNIT_DIR)/$*)
	@grep -q '^simulator exit 0 ' $(UNIT_DIR)/$*/run.log
	@grep -q '^BENCH PASS' $(UNIT_DIR)/$*/run.log
	@! grep -q 'FAIL' $(UNIT_DIR)/$*/run.log
	@echo "unit-benches: $* passed"

# Each bench must fail on its broken copy with its message
$(addsuffix -bad,$(addprefix unit-bench-,$(UNIT_BENCHES))): unit-bench-%-bad:
	@rm -rf $(UNIT_DIR)/$*_bad
	@mkdir -p $(UNIT_DIR)/$*_bad
	@cp --parents $(UNIT_RTL_$*) $(UNIT_DIR)/$*_bad/
	patch -p1 --batch --quiet -d $(UNIT_DIR)/$*_bad < tests/mutants/$(UNIT_BAD_$*).patch
	@echo "unit-benches: $* on $(UNIT_BAD_$*), log $(UNIT_DIR)/$*_bad/run.log"
	$(call unit_run,$*,$(UNIT_DIR)/$*_bad,$(UNIT_DIR)/$*_bad)
	@if grep -q '^BENCH PASS' $(UNIT_DIR)/$*_bad/run.log; then \
	  echo "unit-benches: $* passed on $(UNIT_BAD_$*)"; exit 1; fi
	@grep -q '^simulator exit 1 ' $(UNIT_DIR)/$*_bad/run.log
	@grep -q '^BENCH FAIL' $(UNIT_DIR)/$*_bad/run.log
	@grep -m 1 '$(UNIT_MESSAGE_$*)' $(UNIT_DIR)/$*_bad/run.log
	@echo "unit-benches: $* failed on $(UNIT_BAD_$*), as it must"

# Phase unit proofs from reset, with the open synthesis tool (tests/mutants/reset_proof.tcl)
# The unit holds the round schedule as assertions, which are proved from reset in the
# RTL and in the copy alone and then taken as assumptions of the induction over the
# pairs. The registers behind the round gate take its enable, which is exact because
# the gate's enable comes from registers on clk, as do the unit's inputs in the design.
UNIT_PROOF_COPIES := result_lane_step cordic_lane_idle
RESET_PROOF_UNIT_result_lane_step := sjm_phase_schedule_unit
RESET_PROOF_UNITFILES_result_lane_step := tests/units/sjm_phase_schedule_unit.sv
RESET_PROOF_FILES_result_lane_step := rtl/sjm_clock_gate.sv rtl/sjm_reset_sync.sv rtl/sjm_cordic.sv rtl/sjm_phase.sv
RESET_PROOF_CLOCKING_result_lane_step := enables
RESET_PROOF_SEQ_result_lane_step := 1
RESET_PROOF_ASSUMES_result_lane_step := 1
RESET_PROOF_LIKE_cordic_lane_idle := result_lane_step

unit-phase-proofs:
	@$(MAKE) --no-print-directory -j $(RESET_PROOF_JOBS) --output-sync=target \
	  $(foreach copy,$(UNIT_PROOF_COPIES),$(RESET_PROOF_DIR)/$(copy)/proof/proof.log)
	@echo "unit-phase-proofs: $(words $(UNIT_PROOF_COPIES)) of $(words $(UNIT_PROOF_COPIES)) proved equal to the RTL from reset"

# The proof must fail on two copies that the ports show: one breaks the schedule, so
# the assertions fail in the copy, and one keeps the schedule and numbers the port's
# phases from 1, so the induction leaves the phase index's pairs unproven
UNIT_PROOF_BAD := result_lane_from_one skew_phase_from_one
$(foreach case,$(UNIT_PROOF_BAD),$(eval RESET_PROOF_LIKE_$(case) := result_lane_step) \
  $(eval RESET_PROOF_PATCH_DIR_$(case) := tests/units))
UNIT_PROOF_BAD_MESSAGE_result_lane_from_one := the assertions of result_lane_from_one do not hold from reset in the copy
UNIT_PROOF_BAD_OUTPUT_result_lane_from_one := invariants_copy/proof.log.out
UNIT_PROOF_BAD_REASON_result_lane_from_one := proof did fail
UNIT_PROOF_BAD_MESSAGE_skew_phase_from_one := skew_phase_from_one not proved
UNIT_PROOF_BAD_OUTPUT_skew_phase_from_one := proof/proof.log.out
UNIT_PROOF_BAD_REASON_skew_phase_from_one := unproven .equiv cells

unit-phase-proofs-bad:
	@$(MAKE) --no-print-directory -j $(RESET_PROOF_JOBS) --output-sync=target \
	  $(addprefix unit-phase-proof-bad-,$(UNIT_PROOF_BAD))

.PHONY: $(addprefix unit-phase-proof-bad-,$(UNIT_PROOF_BAD))
$(addprefix unit-phase-proof-bad-,$(UNIT_PROOF_BAD)): unit-phase-proof-bad-%:
	@mkdir -p $(UNIT_DIR)
	@status=0; $(MAKE) --no-print-directory $(RESET_PROOF_DIR)/$*/proof/proof.log > $(UNIT_DIR)/proof_bad_$*.log 2>&1 \
	  || status=$$?; \
	  cat $(UNIT_DIR)/proof_bad_$*.log; \
	  if [ $$status -eq 0 ]; then echo "unit-phase-proofs-bad: the proof passed $*"; exit 1; fi
	@grep -q '$(UNIT_PROOF_BAD_MESSAGE_$*)' $(UNIT_DIR)/proof_bad_$*.log
	@grep -q -E '$(UNIT_PROOF_BAD_REASON_$*)' $(RESET_PROOF_DIR)/$*/$(UNIT_PROOF_BAD_OUTPUT_$*)
	@echo "unit-phase-proofs-bad: the proof failed on $*, as it must"

# Every bench on the RTL and on its broken copy, then the proofs and their failure cases side by side
unit-benches:
	@$(MAKE) --no-print-directory $(addprefix unit-bench-,$(UNIT_BENCHES)) \
	  $(addsuffix -bad,$(addprefix unit-bench-,$(UNIT_BENCHES)))
	@$(MAKE) --no-print-directory -j $(RESET_PROOF_JOBS) --output-sync=target \
	  $(foreach copy,$(UNIT_PROOF_COPIES),$(RESET_PROOF_DIR)/$(copy)/proof/proof.log) \
	  $(addprefix unit-phase-proof-bad-,$(UNIT_PROOF_BAD))
	@echo "unit-benches: $(words $(UNIT_BENCHES)) benches passed and failed on their copies"
	@echo "unit-benches: $(words $(UNIT_PROOF_COPIES)) phase copies proved equal, $(words $(UNIT_PROOF_BAD)) failure cases refused"
