# Survivors of the sign-off command's mutant draws
# Each broken copy is the RTL with one patch of tests/mutants/ applied. A copy that
# the ports show must fail its named run with its message. The lost resets that no
# port shows are proved against the RTL instead, inside a unit that holds the core
# reset synchronizer, and the proof must find the lost reset that the ports show.
# The other survivors that no port shows are proved in the same way.
MUTANT_DIR := $(BUILD)/mutants
MUTANT_SECONDS ?= 120
MUTANT_PROOF_SECONDS ?= 400

.PHONY: mutant-resets mutant-proofs

# Copy the RTL and apply a patch: $(call mutant_copy,COPY)
define mutant_copy
	@rm -rf $(MUTANT_DIR)/$(1)
	@mkdir -p $(MUTANT_DIR)/$(1)
	@cp --parents $(RTL_FILES) $(MUTANT_DIR)/$(1)/
	patch -p1 --batch --quiet -d $(MUTANT_DIR)/$(1) < tests/mutants/$(1).patch
endef

# Run a copy with one entry of plusargs and require it to fail with a message:
# $(call mutant_broken,COPY,PLUSARGS,MESSAGE)
define mutant_broken
	$(call mutant_copy,$(1))
	@printf '%s\n' +define+FUNCTIONAL $(CELL_MODELS) $(addprefix $(MUTANT_DIR)/$(1)/,$(RTL_FILES)) $(BENCH_FILES) \
	  > $(MUTANT_DIR)/$(1)/files.f
	@echo "mutant-resets: $(1), run $(2)"
	@begin=$$(date +%s); status=0; \
	  timeout $(MUTANT_SECONDS) bash -o pipefail -c \
	    '$(call simulate,$(MUTANT_DIR)/$(1)/files.f,$(BENCH_TOP),$(2),$(MUTANT_DIR)/$(1)/run.log) > /dev/null' || status=$$?; \
	  echo "simulator exit $$status after $$(( $$(date +%s) - begin )) s" | tee -a $(MUTANT_DIR)/$(1)/run.log
	@if grep -q '^BENCH PASS' $(MUTANT_DIR)/$(1)/run.log; then \
	  echo "mutant-resets: run $(2) passed on $(1)"; exit 1; fi
	@grep -q '^simulator exit 1 ' $(MUTANT_DIR)/$(1)/run.log
	@grep -q '^BENCH FAIL' $(MUTANT_DIR)/$(1)/run.log
	@grep -m 1 'MISMATCH .*$(3)' $(MUTANT_DIR)/$(1)/run.log
	@echo "mutant-resets: run $(2) failed on $(1), as it must"
endef

# Copies that a run catches, with the run and the first words of its message
MUTANT_CAUGHT := alias_0026 address_carry_15 capture_window_bit_11 test_mode_cfg_reset start_in_clear \
  read_before_arm avg_shift_live tie_magnitude mean_bit_6 capture_count_no_reset
MUTANT_RUN_alias_0026 := +test=registers +then=decode
MUTANT_MESSAGE_alias_0026 := unmapped address 0026 next to a mapped one reads
MUTANT_RUN_address_carry_15 := +test=registers +then=decode
MUTANT_MESSAGE_address_carry_15 := block read at 7ffe: word 2 (address 8000) reads 00000001
MUTANT_RUN_capture_window_bit_11 := +test=registers +then=decode
MUTANT_MESSAGE_capture_window_bit_11 := unmapped address 1800 next to a mapped one reads
MUTANT_RUN_test_mode_cfg_reset := +test=registers +then=decode
MUTANT_MESSAGE_test_mode_cfg_reset := register read in test mode: no response
MUTANT_RUN_start_in_clear := +test=packets +then=capture_order
MUTANT_MESSAGE_start_in_clear := a transform runs during the clear pass
MUTANT_RUN_read_before_arm := +test=packets +then=capture_order
MUTANT_MESSAGE_read_before_arm := capture read behind a capture command, attempt [0-9]*: word
MUTANT_RUN_avg_shift_live := +test=packets +then=capture_order
MUTANT_MESSAGE_avg_shift_live := averages of the transform after a restart, with settings written during it: phase
MUTANT_RUN_tie_magnitude := +test=skew +then=fit_ties
MUTANT_MESSAGE_tie_magnitude := capture of tie set 0: phase
MUTANT_RUN_mean_bit_6 := +test=skew +then=fit_ties
MUTANT_MESSAGE_mean_bit_6 := skew round after sample
MUTANT_RUN_capture_count_no_reset := +test=core_reset
MUTANT_MESSAGE_capture_count_no_reset := capture before reset: phase 0 frame 0 half 0: seen

.PHONY: $(addprefix mutant-,$(MUTANT_CAUGHT))
$(addprefix mutant-,$(MUTANT_CAUGHT)): mutant-%:
	$(call mutant_broken,$*,$(MUTANT_RUN_$*),$(MUTANT_MESSAGE_$*))

# A spectrum read granted while the engine uses the bank (mutant 104 of the 160 MHz grade's
# control draw) must fail the workload run at the core clock of both grades
.PHONY: mutant-read_grant_busy
mutant-read_grant_busy:
	$(call mutant_broken,read_grant_busy,+test=workload +period_ns=7.142,averages during transform [0-9]*: phase [0-9]* bin)
	$(call mutant_broken,read_grant_busy,+test=workload +period_ns=6.25,averages during transform [0-9]*: phase [0-9]* bin)

mutant-resets: $(addprefix mutant-,$(MUTANT_CAUGHT)) mutant-read_grant_busy
	@echo "mutant-resets: every copy that the ports show failed its run"

# Copies that no port shows, each with the unit that proves it
# The lost resets are proved in a unit that holds the core reset synchronizer and
# the modules that read the register, with scan_en and test_mode held at 0 and every
# other input free. The last copy, whose count the ports show, must be found not equal.
# The four logic survivors of draw 25 that this proof left undecided are handled by
# the unit benches and proofs of tests/units/ instead.
MUTANT_PROVED := read_bank_no_reset difference_valid_no_reset
MUTANT_UNIT_difference_valid_no_reset := sjm_lane_reset_unit
mutant_unit = $(or $(MUTANT_UNIT_$(1)),sjm_engine_reset_unit)
mutant_unit_parameters = $(if $(filter sjm_engine_reset_unit,$(call mutant_unit,$(1))),MAC_LANES=$(MAC_LANES))

$(MUTANT_DIR)/%/proof.status: EQ_DIR = $(MUTANT_DIR)/$*/eq
$(MUTANT_DIR)/%/proof.status: RELEASE_UNIT_SECONDS = $(MUTANT_PROOF_SECONDS)
$(MUTANT_DIR)/%/proof.status: UNIT = $(call mutant_unit,$*)
$(MUTANT_DIR)/%/proof.status: UNIT_FILES = $(RTL_FILES) $(wildcard tests/mutants/$(call mutant_unit,$*).sv)
$(MUTANT_DIR)/%/proof.status: FORCE
	$(call mutant_copy,$*)
	@mkdir -p $(EQ_DIR)
	@echo "mutant-proofs: $* in $(UNIT), synthesis"
	@begin=$$(date +%s); status=0; \
	  $(call synthesize_unit,$(UNIT),$(MUTANT_DIR)/$*/synth,$(call mutant_unit_parameters,$*),$(addprefix $(MUTANT_DIR)/$*/,$(RTL_FILES)) $(filter tests/%,$(UNIT_FILES)),$(MUTANT_DIR)/$*/synth.log) \
	    || status=$$?; \
	  test -s $(MUTANT_DIR)/$*/synth/$(UNIT).v || status=5; \
	  echo "synthesis $$status $$(( $$(date +%s) - begin ))" > $@.new
	@begin=$$(date +%s); status=0; \
	  if grep -q '^synthesis 0 ' $@.new; then \
	    echo "mutant-proofs: $* against the RTL from reset, budget $(MUTANT_PROOF_SECONDS) s"; \
	    $(call prove_equal_unit,proof,$(MUTANT_DIR)/$*/synth/$(UNIT).v,$(MUTANT_DIR)/$*/synth/stages,$(UNIT),$(UNIT),.,$(UNIT_FILES),$(call mutant_unit_parameters,$*),clk,rst_n,test_mode) \
	      || status=$$?; \
	    echo "proof $$status $$(( $$(date +%s) - begin ))" >> $@.new; \
	  fi
	@mv $@.new $@
	@echo "mutant-proofs: $*: $$(tr '\n' ' ' < $@)"

# Proofs one after another, then the verdicts: 0 proved, 1 not equal, 2 undecided
mutant-proofs:
	@status=0; \
	  for copy in $(MUTANT_PROVED) capture_count_no_reset; do \
	    $(MAKE) --no-print-directory $(MUTANT_DIR)/$$copy/proof.status || status=1; \
	  done; \
	  for copy in $(MUTANT_PROVED); do \
	    grep -q '^proof 0 ' $(MUTANT_DIR)/$$copy/proof.status \
	      || { echo "mutant-proofs: $$copy not proved: $$(tr '\n' ' ' < $(MUTANT_DIR)/$$copy/proof.status)"; status=1; }; \
	  done; \
	  grep -q '^proof 1 ' $(MUTANT_DIR)/capture_count_no_reset/proof.status \
	    || { echo "mutant-proofs: the proof did not find the lost reset of capture_count"; status=1; }; \
	  exit $$status

# Lost resets that the equivalence tool left undecided within its budget, proved with
# the open synthesis tool instead (tests/mutants/reset_proof.tcl): an induction over
# the pairs of same-named signals, with the lost register and the signals that read
# it only under reset left unpaired, and a bounded proof from reset that every pair
# but those starts equal. Each copy names its unit, the RTL files the unit reads,
# the models read from the checkout by both sides, the unpaired signals, how its
# clocks are modelled, the steps of both parts and the inputs held low in the reset
# step of the start part.
RESET_PROOF_COPIES := imag_product_no_reset spec_read_no_reset update_valid_no_reset \
  real_accumulator_no_reset imag_accumulator_no_reset
# The MAC lane alone behind the synchronizer: imag_product and the sum that reads it.
# The lane's clock is the engine's gated clock, which runs while the core reset is low.
RESET_PROOF_UNIT_imag_product_no_reset := sjm_mac_lane_reset_unit
RESET_PROOF_FILES_imag_product_no_reset := rtl/sjm_reset_sync.sv rtl/sjm_mac_lane.sv
RESET_PROOF_UNPAIRED_imag_product_no_reset := u_mac_lane.imag_product u_mac_lane.imag_next
RESET_PROOF_CLOCKING_imag_product_no_reset := sync
RESET_PROOF_SEQ_imag_product_no_reset := 3
# Control alone behind the synchronizer, with its clock gates modelled as logic of a
# global clock. Its spectrum read request leaves the unit masked by the core reset,
# as its readers see it (tests/mutants/sjm_control_reset_unit.sv). The start part holds
# the clock low in the reset cycle: while the clock stays high from power-up, no edge
# reaches any register, clock gates' latches are closed and every register but the
# masked request is held by the reset, so such a start differs from the one proved
# only in the latches' power-up values, which the first low phase overwrites with
# enables that the core reset holds at 1.
RESET_PROOF_UNIT_spec_read_no_reset := sjm_control_reset_unit
RESET_PROOF_PARAMS_spec_read_no_reset := MAC_LANES=$(MAC_LANES)
RESET_PROOF_MODELS_spec_read_no_reset := tb/models/sg13g2_slgcp_1.v
RESET_PROOF_FILES_spec_read_no_reset := rtl/sjm_clock_gate.sv rtl/sjm_reset_sync.sv rtl/sjm_control.sv
RESET_PROOF_UNPAIRED_spec_read_no_reset := u_control.ctl_spec_rd_req spec_read_request
RESET_PROOF_CLOCKING_spec_read_no_reset := logic
RESET_PROOF_SEQ_spec_read_no_reset := 6
RESET_PROOF_START_LOW_spec_read_no_reset := clk
# A fit lane behind the synchronizer: update_valid and the enables of the four mean
# registers' clock gates, which read it. Each register behind a gate takes the gate's
# enable, which is exact for a latch gate whose enable comes from registers on the
# same clock; update_valid itself is on the free-running clock.
RESET_PROOF_UNIT_update_valid_no_reset := sjm_lane_reset_unit
RESET_PROOF_FILES_update_valid_no_reset := rtl/sjm_clock_gate.sv rtl/sjm_reset_sync.sv rtl/sjm_fit_lane.sv
RESET_PROOF_UNPAIRED_update_valid_no_reset := u_fit_lane.update_valid \
  $(foreach q,0 1 2 3,u_fit_lane.gen_mean[$(q)].u_mean_gate.enable)
RESET_PROOF_CLOCKING_update_valid_no_reset := enables
RESET_PROOF_SEQ_update_valid_no_reset := 3
# The spectrum engine behind the synchronizer, for the MAC lane's accumulators. Its unit
# (sjm_spectrum_invariant_unit.sv) adds an observer that marks the first bin start after
# the core reset and gives each accumulator out only from then on, and two assertions
# that hold the step pipeline to a bin start before any bin end. The assertions are
# proved from reset in the RTL and in the copy alone (invariant_proof.tcl) and then
# taken as assumptions of the induction. Each SRAM is a model that returns on a read
# any word of a unit input shared by both designs (sram_256x32_proof_model.sv), which
# covers every content of arrays that the paired inputs keep alike.
RESET_PROOF_UNIT_real_accumulator_no_reset := sjm_spectrum_invariant_unit
RESET_PROOF_UNITFILES_real_accumulator_no_reset := tests/mutants/sjm_spectrum_reset_unit.sv \
  tests/mutants/sjm_spectrum_invariant_unit.sv
RESET_PROOF_PARAMS_real_accumulator_no_reset := MAC_LANES=$(MAC_LANES)
RESET_PROOF_MODELS_real_accumulator_no_reset := tb/models/sg13g2_slgcp_1.v tests/mutants/sram_256x32_proof_model.sv
RESET_PROOF_FILES_real_accumulator_no_reset := rtl/sjm_clock_gate.sv rtl/sjm_reset_sync.sv rtl/sjm_sram_256x32.sv \
  rtl/sjm_mac_lane.sv rtl/sjm_spectrum.sv
RESET_PROOF_UNPAIRED_real_accumulator_no_reset := u_unit.u_spectrum.gen_lane[0].u_mac_lane.real_accumulator \
  u_unit.u_spectrum.gen_lane[0].u_mac_lane.real_next
RESET_PROOF_CLOCKING_real_accumulator_no_reset := logic
RESET_PROOF_SEQ_real_accumulator_no_reset := 6
RESET_PROOF_START_LOW_real_accumulator_no_reset := clk
RESET_PROOF_ASSUMES_real_accumulator_no_reset := 1
RESET_PROOF_SHARED_real_accumulator_no_reset := \
  $(foreach bank,0 1 2 3,u_unit.u_spectrum.gen_bank[$(bank)].u_spectrum_bank.u_macro.read_register)
RESET_PROOF_INVARIANT_SEQ := 12
# The imaginary accumulator as the real one
$(foreach setting,UNIT UNITFILES PARAMS MODELS FILES CLOCKING SEQ START_LOW ASSUMES SHARED,\
  $(eval RESET_PROOF_$(setting)_imag_accumulator_no_reset = $$(RESET_PROOF_$(setting)_real_accumulator_no_reset)))
RESET_PROOF_UNPAIRED_imag_accumulator_no_reset := u_unit.u_spectrum.gen_lane[0].u_mac_lane.imag_accumulator \
  u_unit.u_spectrum.gen_lane[0].u_mac_lane.imag_next
# The failure cases: lost resets that the units' ports show, with the same settings
# (a case takes the settings of the copy that it is like, and the patch that it names or its own)
RESET_PROOF_BAD := real_accumulator_in_lane read_outstanding_no_reset quadrant_no_reset spec_rd_valid_no_reset
RESET_PROOF_PATCH_real_accumulator_in_lane := real_accumulator_no_reset
RESET_PROOF_LIKE_real_accumulator_in_lane := imag_product_no_reset
RESET_PROOF_LIKE_spec_rd_valid_no_reset := real_accumulator_no_reset
RESET_PROOF_LIKE_read_outstanding_no_reset := spec_read_no_reset
RESET_PROOF_LIKE_quadrant_no_reset := update_valid_no_reset
reset_proof_setting = $(RESET_PROOF_$(2)_$(or $(RESET_PROOF_LIKE_$(1)),$(1)))

.PHONY: mutant-reset-proofs mutant-reset-proofs-bad

# The copies of these proofs have a folder of their own, beside those of the targets above
RESET_PROOF_DIR := $(MUTANT_DIR)/reset_proofs

# Copy the RTL and apply a patch of this folder, or of the folder that RESET_PROOF_PATCH_DIR_CASE
# names: $(call reset_proof_copy,CASE)
define reset_proof_copy
	@rm -rf $(RESET_PROOF_DIR)/$(1)
	@mkdir -p $(RESET_PROOF_DIR)/$(1)/proof
	@cp --parents $(RTL_FILES) $(RESET_PROOF_DIR)/$(1)/
	patch -p1 --batch --quiet -d $(RESET_PROOF_DIR)/$(1) \
	  < $(or $(RESET_PROOF_PATCH_DIR_$(1)),tests/mutants)/$(or $(RESET_PROOF_PATCH_$(1)),$(1)).patch
endef

# The unit's files of a case
reset_proof_unit_files = $(or $(call reset_proof_setting,$(1),UNITFILES),tests/mutants/$(call reset_proof_setting,$(1),UNIT).sv)

# Prove the unit's own assertions from reset in one design: $(call invariant_proof,CASE,NAME,RTL_ROOT)
define invariant_proof
	(mkdir -p $(RESET_PROOF_DIR)/$(1)/invariants_$(2) && cd $(RESET_PROOF_DIR)/$(1)/invariants_$(2) && \
	  UNIT=$(call reset_proof_setting,$(1),UNIT) PARAMS="$(call reset_proof_setting,$(1),PARAMS)" \
	  SEQ=$(RESET_PROOF_INVARIANT_SEQ) HELD="test_mode scan_en" START_LOW="$(call reset_proof_setting,$(1),START_LOW)" \
	  CLOCKING=$(call reset_proof_setting,$(1),CLOCKING) \
	  FILES="$(addprefix $(CURDIR)/,$(call reset_proof_setting,$(1),MODELS)) \
	    $(addprefix $(3)/,$(call reset_proof_setting,$(1),FILES)) $(addprefix $(CURDIR)/,$(call reset_proof_unit_files,$(1)))" \
	  timeout $(RESET_PROOF_SECONDS) yosys -q -l proof.log -c $(CURDIR)/tests/mutants/invariant_proof.tcl > proof.log.out 2>&1)
endef

# Run the proof of one copy, or one part of it: $(call reset_proof,COPY,PARTS,LOG)
define reset_proof
	(cd $(RESET_PROOF_DIR)/$(1)/proof && \
	  UNIT=$(call reset_proof_setting,$(1),UNIT) PARAMS="$(call reset_proof_setting,$(1),PARAMS)" \
	  SEQ=$(call reset_proof_setting,$(1),SEQ) HELD="test_mode scan_en" \
	  START_LOW="$(call reset_proof_setting,$(1),START_LOW)" ASSUMES=$(call reset_proof_setting,$(1),ASSUMES) \
	  SHARED="$(call reset_proof_setting,$(1),SHARED)" \
	  RTL="$(addprefix $(CURDIR)/,$(call reset_proof_setting,$(1),MODELS) $(call reset_proof_setting,$(1),FILES) \
	    $(call reset_proof_unit_files,$(1)))" \
	  COPY="$(addprefix $(CURDIR)/,$(call reset_proof_setting,$(1),MODELS)) \
	    $(addprefix $(abspath $(RESET_PROOF_DIR)/$(1))/,$(call reset_proof_setting,$(1),FILES)) \
	    $(addprefix $(CURDIR)/,$(call reset_proof_unit_files,$(1)))" \
	  UNPAIRED="$(call reset_proof_setting,$(1),UNPAIRED)" CLOCKING=$(call reset_proof_setting,$(1),CLOCKING) PARTS="$(2)" \
	  timeout $(RESET_PROOF_SECONDS) yosys -q -l $(3) -c $(CURDIR)/tests/mutants/reset_proof.tcl > $(3).out 2>&1)
endef

# The proofs run side by side, each on one core, within a time budget each
RESET_PROOF_JOBS ?= 4
RESET_PROOF_SECONDS ?= 900

mutant-reset-proofs:
	@$(MAKE) --no-print-directory -j $(RESET_PROOF_JOBS) --output-sync=target \
	  $(foreach copy,$(RESET_PROOF_COPIES),$(RESET_PROOF_DIR)/$(copy)/proof/proof.log)
	@echo "mutant-reset-proofs: $(words $(RESET_PROOF_COPIES)) of $(words $(RESET_PROOF_COPIES)) proved equal to the RTL from reset"

$(RESET_PROOF_DIR)/%/proof/proof.log: FORCE
	$(call reset_proof_copy,$*)
	@if [ "$(call reset_proof_setting,$*,ASSUMES)" = 1 ]; then \
	  for design in rtl copy; do \
	    root=$(CURDIR); [ $$design = copy ] && root=$(abspath $(RESET_PROOF_DIR)/$*); \
	    status=0; $(call invariant_proof,$*,$$design,$$root) || status=$$?; \
	    out=$(RESET_PROOF_DIR)/$*/invariants_$$design/proof.log.out; \
	    if [ $$status -ne 0 ] || ! grep -q '^invariant-proof: PASS' $$out; then \
	      tail -5 $$out; echo "mutant-reset-proofs: the assertions of $* do not hold from reset in the $$design (exit $$status)"; exit 1; fi; \
	    grep '^invariant-proof: PASS' $$out | sed "s/^/$$design: /"; \
	  done; \
	fi
	@echo "mutant-reset-proofs: $* in $(call reset_proof_setting,$*,UNIT), unpaired $(call reset_proof_setting,$*,UNPAIRED)"
	@status=0; $(call reset_proof,$*,induction start,proof.log) || status=$$?; \
	  cat $@.out; \
	  if [ $$status -ne 0 ]; then echo "mutant-reset-proofs: $* not proved (exit $$status)"; exit 1; fi
	@grep -q '^reset-proof: induction PASS' $@.out
	@grep -q '^reset-proof: start PASS' $@.out

# Each part alone must fail on each copy whose lost reset the unit's ports show
mutant-reset-proofs-bad:
	@$(MAKE) --no-print-directory -j $(RESET_PROOF_JOBS) --output-sync=target \
	  $(addprefix mutant-reset-proof-bad-,$(RESET_PROOF_BAD))

.PHONY: $(addprefix mutant-reset-proof-bad-,$(RESET_PROOF_BAD))
$(addprefix mutant-reset-proof-bad-,$(RESET_PROOF_BAD)): mutant-reset-proof-bad-%:
	$(call reset_proof_copy,$*)
	@for part in induction start; do \
	  status=0; $(call reset_proof,$*,$$part,bad_$$part.log) || status=$$?; \
	  if [ $$status -eq 0 ]; then echo "mutant-reset-proofs-bad: the $$part part passed $*"; exit 1; fi; \
	  if grep -q "^reset-proof: $$part PASS" $(RESET_PROOF_DIR)/$*/proof/bad_$$part.log.out; then exit 1; fi; \
	  grep -q -E 'unproven .equiv cells|proof did fail' $(RESET_PROOF_DIR)/$*/proof/bad_$$part.log.out; \
	  echo "mutant-reset-proofs-bad: the $$part part failed on $*, as it must"; \
	done

# The proof of a unit's assertions must fail on a copy that breaks them
RESET_PROOF_INVARIANT_BAD := end_before_start
RESET_PROOF_LIKE_end_before_start := real_accumulator_no_reset

.PHONY: mutant-invariant-proof-bad
mutant-invariant-proof-bad:
	$(call reset_proof_copy,$(RESET_PROOF_INVARIANT_BAD))
	@status=0; $(call invariant_proof,$(RESET_PROOF_INVARIANT_BAD),copy,$(abspath $(RESET_PROOF_DIR)/$(RESET_PROOF_INVARIANT_BAD))) \
	  || status=$$?; \
	  out=$(RESET_PROOF_DIR)/$(RESET_PROOF_INVARIANT_BAD)/invariants_copy/proof.log.out; \
	  if [ $$status -eq 0 ] || grep -q '^invariant-proof: PASS' $$out; then \
	    echo "mutant-invariant-proof-bad: the assertions held on $(RESET_PROOF_INVARIANT_BAD)"; exit 1; fi; \
	  grep -q 'proof did fail' $$out; \
	  echo "mutant-invariant-proof-bad: the assertions failed on $(RESET_PROOF_INVARIANT_BAD), as they must"
