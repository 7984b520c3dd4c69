# Release 1.4 checks of STATUS.MASKED_OVER
# The failure cases run the masked_over run of the patched bench on broken
# copies of the patched RTL, each of which must fail on its own message.
MASKED_OVER_DIR = $(ECO_DIR)/masked_over
MASKED_OVER_SECONDS ?= 120
ECO_BENCH_FILES = $(call eco_list,["bench"]["files"])

.PHONY: masked-over masked-over-bad masked-over-never-set-bad masked-over-clear-ignored-bad \
  masked-over-clear-wins-bad masked-over-unmasked-sets-bad masked-over-live-mask-bad \
  masked-over-cfg-reset-bad eco-mutants-patch eco-mutants-patch-bad

# Run the masked_over run on the RTL under a folder, with a time limit: $(call masked_over_run,DIR,RTL_ROOT)
define masked_over_run
	@printf '%s\n' +define+FUNCTIONAL $(CELL_MODELS) $(patsubst $(ECO_SRC)/%,$(2)/%,$(ECO_RTL_FILES)) \
	  $(ECO_BENCH_FILES) > $(1)/files.f
	@begin=$$(date +%s); status=0; \
	  timeout $(MASKED_OVER_SECONDS) bash -o pipefail -c \
	    '$(call simulate,$(1)/files.f,sjm_tb,+test=masked_over,$(1)/masked_over.log) > /dev/null' || status=$$?; \
	  echo "simulator exit $$status after $$(( $$(date +%s) - begin )) s" | tee -a $(1)/masked_over.log
endef

# Break a copy of the patched RTL and require the run to fail with a message:
# $(call masked_over_broken,FAULT,MESSAGE,WHAT)
define masked_over_broken
	@rm -rf $(MASKED_OVER_DIR)/$(1)
	@mkdir -p $(MASKED_OVER_DIR)/$(1)
	cp -r $(ECO_SRC)/rtl $(MASKED_OVER_DIR)/$(1)/
	patch -p1 --batch -d $(MASKED_OVER_DIR)/$(1) < tests/masked_over/$(1).patch
	$(call masked_over_run,$(MASKED_OVER_DIR)/$(1),$(MASKED_OVER_DIR)/$(1))
	@if grep -q '^BENCH PASS' $(MASKED_OVER_DIR)/$(1)/masked_over.log; then \
	  echo "$@: the run passed with $(3)"; exit 1; fi
	@grep -q '^simulator exit 1 ' $(MASKED_OVER_DIR)/$(1)/masked_over.log
	@grep -q '^BENCH FAIL' $(MASKED_OVER_DIR)/$(1)/masked_over.log
	@grep -m 1 'MISMATCH .*$(2)' $(MASKED_OVER_DIR)/$(1)/masked_over.log
	@echo "$@: the masked_over run failed with $(3), as it must"
endef

masked-over: eco-src
	@mkdir -p $(MASKED_OVER_DIR)/patched
	@echo "masked-over: patched RTL, log $(MASKED_OVER_DIR)/patched/masked_over.log"
	$(call masked_over_run,$(MASKED_OVER_DIR)/patched,$(ECO_SRC))
	@grep -q '^simulator exit 0 ' $(MASKED_OVER_DIR)/patched/masked_over.log
	@grep -q '^BENCH PASS' $(MASKED_OVER_DIR)/patched/masked_over.log
	@! grep -q 'BENCH FAIL' $(MASKED_OVER_DIR)/patched/masked_over.log
	@echo "masked-over: the masked_over run passed on the patched RTL"

masked-over-never-set-bad: eco-src
	$(call masked_over_broken,never_set,compare of masked phase 1: STATUS .* after cycles,a flag that never sets)

masked-over-clear-ignored-bad: eco-src
	$(call masked_over_broken,clear_ignored,after an alarm clear: STATUS .*expected MASKED_OVER 0,a clear that leaves the flag set)

masked-over-clear-wins-bad: eco-src
	$(call masked_over_broken,clear_wins,set and clear in one cycle: STATUS .*expected MASKED_OVER 1,a clear that wins over a set)

masked-over-unmasked-sets-bad: eco-src
	$(call masked_over_broken,unmasked_sets,phase 0. not masked. over the threshold: STATUS .*expected MASKED_OVER 0,a flag that unmasked phases set)

masked-over-live-mask-bad: eco-src
	$(call masked_over_broken,live_mask,phase 6. masked only in the register: STATUS .*expected MASKED_OVER 0,a flag that reads the register mask)

masked-over-cfg-reset-bad: eco-src
	$(call masked_over_broken,cfg_reset_clears,after cfg_rst_n. MASKED_OVER lost,a flag that cfg_rst_n clears)

masked-over-bad: masked-over-never-set-bad masked-over-clear-ignored-bad masked-over-clear-wins-bad \
  masked-over-unmasked-sets-bad masked-over-live-mask-bad masked-over-cfg-reset-bad

# Mutants on the patch's own lines
# The sign-off draw of 30 and 20 mutants over the whole RTL rarely lands on the
# few lines that the patch adds. These draws of the ECO configuration's mutants
# check were chosen because they land there, and every mutant on an added line
# must be caught or proved to change no output, with one caught at least.
ECO_MUTANT_SEEDS := 27 31
ECO_MUTANT_TABLES = $(foreach seed,$(ECO_MUTANT_SEEDS),$(BUILD)/signoff/$(TOP)_eco_seed$(seed)/mutants/mutants.csv)
patch_mutants = python3 tests/masked_over/patch_mutants.py eco/rtl.patch

eco-mutants-patch: eco-src
	for seed in $(ECO_MUTANT_SEEDS); do \
	  echo "eco-mutants-patch: mutants of draw $$seed"; \
	  signoff run $(ECO_SIGNOFF_CONFIG) --only mutants --seed $$seed -j $(SIGNOFF_JOBS) \
	    --out $(BUILD)/signoff/$(TOP)_eco_seed$$seed || exit 1; \
	done
	@mkdir -p $(ECO_DIR)
	$(patch_mutants) $(ECO_MUTANT_TABLES) | tee $(ECO_DIR)/patch_mutants.txt

# The same check must fail on a table in which the mutants on added lines survived
eco-mutants-patch-bad:
	@mkdir -p $(ECO_DIR)
	python3 -c 'import csv, sys; rows = list(csv.DictReader(open(sys.argv[1]))); \
	  writer = csv.DictWriter(sys.stdout, rows[0].keys()); writer.writeheader(); \
	  [writer.writerow(dict(row, verdict="survived") if "masked" in row["change"] else row) for row in rows]' \
	  $(firstword $(ECO_MUTANT_TABLES)) > $(ECO_DIR)/mutants_survived.csv
	@if $(patch_mutants) $(ECO_DIR)/mutants_survived.csv > $(ECO_DIR)/patch_mutants_bad.txt; then \
	  echo "eco-mutants-patch-bad: the check passed with survivors on added lines"; exit 1; fi
	@grep -q 'FAIL, .* survive' $(ECO_DIR)/patch_mutants_bad.txt
	@echo "eco-mutants-patch-bad: the check failed on the survivors, as it must"
