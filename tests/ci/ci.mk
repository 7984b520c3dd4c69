# Checks of every landing

# Run the independent steps side by side
# Every step is a make or sign-off run of its own, at a pinned thread or core count,
# with its own log in $(CI_DIR). The layout steps wait for the one synthesis run, and
# the checks of each outline for that outline's placement, so no two runs build the
# same file. Five steps run at once: the sign-off run on five cores, the two proof
# steps on two each, the 160 MHz grade's bench and then the unit benches on two, and
# the short steps one after another on the fifth slot, at four threads for synthesis,
# placement and equivalence and two for the rest, so CI takes at most 15 cores.
CI_DIR := $(BUILD)/ci
CI_TIMES := $(BUILD)/ci_times.txt
CI_JOBS ?= 5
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

# Steps, the longest first, since make starts them in this order
CI_STEPS := signoff signoff-160 reset-proofs reset-proofs-bad unit-benches synthesis place place-compact \
  equivalence floorplan floorplan-compact spares spares-compact scan-xcheck bench-periods masked-over \
  mutant-resets gate-activity grade-config lint

ci_make = $(MAKE) --no-print-directory -k -j 1
CI_STEP_signoff := signoff run $(SIGNOFF_CONFIG) --only $(CI_SIGNOFF_CHECKS) -j $(CI_SIGNOFF_JOBS) --out $(BUILD)/signoff/ci
CI_STEP_signoff-160 := signoff run $(GRADE_CONFIG) --only $(CI_GRADE_CHECKS) -j $(CI_GRADE_JOBS) --out $(BUILD)/signoff/ci_160
CI_STEP_reset-proofs := $(ci_make) mutant-reset-proofs RESET_PROOF_JOBS=$(CI_PROOF_JOBS)
CI_STEP_reset-proofs-bad := $(ci_make) mutant-reset-proofs-bad mutant-invariant-proof-bad RESET_PROOF_JOBS=$(CI_PROOF_JOBS)
CI_STEP_unit-benches := $(ci_make) unit-benches THREADS=$(CI_THREADS) RESET_PROOF_JOBS=$(CI_PROOF_JOBS)
CI_STEP_synthesis := $(ci_make) $(SYNTH_NETLIST) THREADS=$(CI_LAYOUT_THREADS)
CI_STEP_place := $(ci_make) place $(PNR_DIR)/2_place.v OUTLINE=standard THREADS=$(CI_LAYOUT_THREADS)
CI_STEP_place-compact := $(ci_make) place OUTLINE=compact THREADS=$(CI_LAYOUT_THREADS)
CI_STEP_equivalence := $(ci_make) equivalence-place OUTLINE=standard THREADS=$(CI_LAYOUT_THREADS)
CI_STEP_floorplan := $(ci_make) ci-early check-floorplan check-floorplan-bad check-floorplan-order-bad \
  check-floorplan-spare-bad check-floorplan-read-edge-bad OUTLINE=standard
CI_STEP_floorplan-compact := $(ci_make) ci-early check-floorplan check-floorplan-keepout-pins-bad \
  check-floorplan-spare-bad OUTLINE=compact
CI_STEP_spares := $(ci_make) check-spares check-spares-bad SPARE_DEF=$(PNR_DIR)/2_place.def OUTLINE=standard
CI_STEP_spares-compact := $(ci_make) check-spares check-spares-bad SPARE_DEF=$(BUILD)/compact/pnr/2_place.def OUTLINE=compact
CI_STEP_scan-xcheck := $(ci_make) scan-shift scan-shift-broken xcheck xcheck-broken OUTLINE=standard THREADS=$(CI_THREADS)
CI_STEP_bench-periods := $(ci_make) bench-periods bench-hold-bad THREADS=$(CI_THREADS)
CI_STEP_masked-over := $(ci_make) masked-over masked-over-bad THREADS=$(CI_THREADS)
CI_STEP_mutant-resets := $(ci_make) mutant-resets THREADS=$(CI_THREADS)
CI_STEP_gate-activity := $(ci_make) gate-activity gate-activity-bad THREADS=$(CI_THREADS)
CI_STEP_grade-config := $(ci_make) grade-config-check grade-config-check-bad OUTLINE=standard
CI_STEP_lint := $(ci_make) lint mac-lanes-refused

# Order of the steps
# The unit benches take the grade's two cores after its bench, to keep CI within 15.
ci-unit-benches: ci-signoff-160
ci-place ci-place-compact: ci-synthesis
ci-equivalence ci-floorplan ci-spares ci-scan-xcheck: ci-place
ci-floorplan-compact ci-spares-compact: ci-place-compact

.PHONY: ci ci-early $(addprefix ci-,$(CI_STEPS))

# Build the bench's file list, run the steps, then write the table of their times
ci:
	@test -z "$(OUTLINE_GIVEN)" || { echo "ci: CI runs both outlines, so OUTLINE must not be given"; exit 1; }
	@rm -rf $(CI_DIR) $(CI_TIMES) && mkdir -p $(CI_DIR)
	@$(MAKE) --no-print-directory -j 1 $(BENCH_DIR)/files.f
	@begin=$$(date +%s); status=0; \
	  echo "ci: $(words $(CI_STEPS)) steps, at most $(CI_JOBS) at once, logs in $(CI_DIR)"; \
	  $(MAKE) --no-print-directory -k -j $(CI_JOBS) $(addprefix ci-,$(CI_STEPS)) || status=$$?; \
	  end=$$(date +%s); \
	  { printf '%-18s %-8s  %-8s  %7s  %s\n' step start end seconds result; \
	    { for step in $(CI_STEPS); do \
	        test -s $(CI_DIR)/$$step.time && cat $(CI_DIR)/$$step.time \
	          || printf '%d %-18s %-8s  %-8s  %7s  %s\n' $$end $$step - - - "not run"; \
	      done; } | sort -n -s -k1,1 | cut -d' ' -f2-; \
	    printf '%-18s %-8s  %-8s  %7d  %s\n' total $$(date -u -d @$$begin +%T) $$(date -u -d @$$end +%T) \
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
	  printf '%d %-18s %-8s  %-8s  %7d  %s\n' $$begin $* $$(date -u -d @$$begin +%T) $$(date -u -d @$$end +%T) \
	    $$(( end - begin )) $$result > $(CI_DIR)/$*.time; \
	  echo "ci: $* $$result after $$(( end - begin )) s, log $(CI_DIR)/$*.log"; \
	  if [ $$status -ne 0 ]; then tail -n 30 $(CI_DIR)/$*.log | sed 's/^/  /'; fi; \
	  exit $$status

# Early checks of the outline's placed DEF
# The sign-off command takes every core unless told, so CI gives it a count of its own.
ci-early: $(PNR_DIR)/2_place.odb
	signoff run $(SIGNOFF_CONFIG) --early $(PNR_DIR)/2_place.def -j $(CI_EARLY_JOBS)
