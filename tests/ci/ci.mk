# Checks of every landing

# Run the independent steps side by side
# Every step is a make or sign-off run of its own, at a pinned thread or core count,
# with its own log in $(CI_DIR). The steps run in five lanes at once, each lane a
# make of its own that takes its steps one after another. The sign-off run takes
# five cores, each proof lane two, the lane of the 160 MHz grade's bench and the
# short checks of the RTL two, and the layout lane four for synthesis, placement and
# equivalence and two for the rest, so CI takes at most 15 cores. The layout lane
# synthesizes once and places each outline before the checks that read it, so no
# two runs build the same file. Both outlines' placed netlists are proved equal to
# the RTL, each with its failure case.
CI_DIR := $(BUILD)/ci
CI_TIMES := $(BUILD)/ci_times.txt
CI_THREADS ?= 2
CI_LAYOUT_THREADS ?= 4
CI_SIGNOFF_JOBS ?= 5
CI_GRADE_JOBS ?= 2
CI_EARLY_JOBS ?= 2
CI_PROOF_JOBS ?= 2

# Sign-off checks
CI_SIGNOFF_CHECKS ?= lock,design,bench,coverage,mutants
# The 160 MHz grade's configuration runs the bench at its clock of 6.25 ns
CI_GRADE_CHECKS ?= lock,design,bench

# Lanes, each a list of steps in order
CI_LANES := 1 2 3 4 5
CI_LANE_1 := signoff
CI_LANE_2 := signoff-160 unit-benches bench-periods masked-over self-test mutant-resets gate-activity grade-config lint
CI_LANE_3 := reset-proofs
CI_LANE_4 := reset-proofs-bad
CI_LANE_5 := synthesis self-test-netlist place place-compact equivalence equivalence-compact floorplan floorplan-compact \
  spares spares-compact scan-xcheck
CI_STEPS := $(foreach lane,$(CI_LANES),$(CI_LANE_$(lane)))

ci_make = $(MAKE) --no-print-directory -k -j 1
CI_STEP_signoff := signoff run $(SIGNOFF_CONFIG) --only $(CI_SIGNOFF_CHECKS) -j $(CI_SIGNOFF_JOBS) --out $(BUILD)/signoff/ci
CI_STEP_signoff-160 := signoff run $(GRADE_CONFIG) --only $(CI_GRADE_CHECKS) -j $(CI_GRADE_JOBS) --out $(BUILD)/signoff/ci_160
CI_STEP_reset-proofs := $(ci_make) mutant-reset-proofs RESET_PROOF_JOBS=$(CI_PROOF_JOBS)
CI_STEP_reset-proofs-bad := $(ci_make) mutant-reset-proofs-bad mutant-invariant-proof-bad RESET_PROOF_JOBS=$(CI_PROOF_JOBS)
CI_STEP_unit-benches := $(ci_make) unit-benches THREADS=$(CI_THREADS) RESET_PROOF_JOBS=$(CI_PROOF_JOBS)
CI_STEP_synthesis := $(ci_make) $(SYNTH_NETLIST) THREADS=$(CI_LAYOUT_THREADS)
CI_STEP_place := $(ci_make) place $(PNR_DIR)/2_place.v OUTLINE=standard THREADS=$(CI_LAYOUT_THREADS)
CI_STEP_place-compact := $(ci_make) place $(BUILD)/compact/pnr/2_place.v OUTLINE=compact THREADS=$(CI_LAYOUT_THREADS)
CI_STEP_equivalence := $(ci_make) equivalence-place equivalence-place-bad OUTLINE=standard THREADS=$(CI_LAYOUT_THREADS)
CI_STEP_equivalence-compact := $(ci_make) equivalence-place equivalence-place-bad OUTLINE=compact THREADS=$(CI_LAYOUT_THREADS)
CI_STEP_floorplan := $(ci_make) ci-early check-floorplan check-floorplan-bad check-floorplan-order-bad \
  check-floorplan-spare-bad check-floorplan-read-edge-bad OUTLINE=standard
CI_STEP_floorplan-compact := $(ci_make) ci-early check-floorplan check-floorplan-keepout-pins-bad \
  check-floorplan-spare-bad OUTLINE=compact
CI_STEP_spares := $(ci_make) check-spares check-spares-bad SPARE_DEF=$(PNR_DIR)/2_place.def OUTLINE=standard
CI_STEP_spares-compact := $(ci_make) check-spares check-spares-bad SPARE_DEF=$(BUILD)/compact/pnr/2_place.def OUTLINE=compact
CI_STEP_scan-xcheck := $(ci_make) scan-shift scan-shift-broken xcheck xcheck-broken OUTLINE=standard THREADS=$(CI_THREADS)
CI_STEP_bench-periods := $(ci_make) bench-periods bench-hold-bad bench-busy-edges-bad THREADS=$(CI_THREADS)
CI_STEP_masked-over := $(ci_make) masked-over masked-over-bad THREADS=$(CI_THREADS)
CI_STEP_self-test := $(ci_make) bench-self-test bench-self-test-bad THREADS=$(CI_THREADS)
CI_STEP_self-test-netlist := $(ci_make) bench-self-test-netlist THREADS=$(CI_THREADS)
CI_STEP_mutant-resets := $(ci_make) mutant-resets THREADS=$(CI_THREADS)
CI_STEP_gate-activity := $(ci_make) gate-activity gate-activity-bad THREADS=$(CI_THREADS)
CI_STEP_grade-config := $(ci_make) grade-config-check grade-config-check-bad OUTLINE=standard
CI_STEP_lint := $(ci_make) lint mac-lanes-refused

# Steps that read the layout of an earlier step in their lane
# A lane goes on after a failed step, but not to the steps that need its result.
ci-place ci-place-compact ci-self-test-netlist: ci-synthesis
ci-equivalence ci-floorplan ci-spares ci-scan-xcheck: ci-place
ci-equivalence-compact ci-floorplan-compact ci-spares-compact: ci-place-compact
$(foreach lane,$(CI_LANES),$(eval ci-lane-$(lane): $(addprefix ci-,$(CI_LANE_$(lane)))))

.PHONY: ci ci-early $(addprefix ci-,$(CI_STEPS)) $(addprefix ci-lane-,$(CI_LANES))

# Build the bench's file list, run the lanes, then write the table of the steps' times
ci:
	@test -z "$(OUTLINE_GIVEN)" || { echo "ci: CI runs both outlines, so OUTLINE must not be given"; exit 1; }
	@rm -rf $(CI_DIR) $(CI_TIMES) && mkdir -p $(CI_DIR)
	@$(MAKE) --no-print-directory -j 1 $(BENCH_DIR)/files.f
	@begin=$$(date +%s); status=0; lanes=""; \
	  echo "ci: $(words $(CI_STEPS)) steps in $(words $(CI_LANES)) lanes, logs in $(CI_DIR)"; \
	  for lane in $(CI_LANES); do \
	    $(MAKE) --no-print-directory -k -j 1 ci-lane-$$lane & lanes="$$lanes $$!"; \
	  done; \
	  for lane in $$lanes; do wait $$lane || status=1; done; \
	  end=$$(date +%s); \
	  { printf '%-20s %-8s  %-8s  %7s  %s\n' step start end seconds result; \
	    { for step in $(CI_STEPS); do \
	        test -s $(CI_DIR)/$$step.time && cat $(CI_DIR)/$$step.time \
	          || printf '%d %-20s %-8s  %-8s  %7s  %s\n' $$end $$step - - - "not run"; \
	      done; } | sort -n -s -k1,1 | cut -d' ' -f2-; \
	    printf '%-20s %-8s  %-8s  %7d  %s\n' total $$(date -u -d @$$begin +%T) $$(date -u -d @$$end +%T) \
	      $$(( end - begin )) $$([ $$status -eq 0 ] && echo passed || echo failed); \
	  } > $(CI_TIMES); \
	  cat $(CI_TIMES); \
	  exit $$status

# Run one step into its log and note its times
$(addprefix ci-,$(CI_STEPS)): ci-%:
	@begin=$$(date +%s); status=0; \
	  echo "ci: $* started at $$(date -u +%T)"; \
	  $(CI_STEP_$*) > $(CI_DIR)/$*.log 2>&1 || status=$$?; \
	  end=$$(date +%s); result=passed; [ $$status -eq 0 ] || result=failed; \
	  printf '%d %-20s %-8s  %-8s  %7d  %s\n' $$begin $* $$(date -u -d @$$begin +%T) $$(date -u -d @$$end +%T) \
	    $$(( end - begin )) $$result > $(CI_DIR)/$*.time; \
	  echo "ci: $* $$result after $$(( end - begin )) s, log $(CI_DIR)/$*.log"; \
	  if [ $$status -ne 0 ]; then tail -n 30 $(CI_DIR)/$*.log | sed 's/^/  /'; fi; \
	  exit $$status

# Early checks of the outline's placed DEF
# The sign-off command takes every core unless told, so CI gives it a count of its own.
ci-early: $(PNR_DIR)/2_place.odb
	signoff run $(SIGNOFF_CONFIG) --early $(PNR_DIR)/2_place.def -j $(CI_EARLY_JOBS)
