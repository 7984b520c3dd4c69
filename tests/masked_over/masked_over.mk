# Checks of STATUS.MASKED_OVER
# The failure cases run the bench's masked_over run on broken copies of the RTL,
# each of which must fail on its own message.
MASKED_OVER_DIR = $(BUILD)/masked_over
MASKED_OVER_SECONDS ?= 120

.PHONY: masked-over masked-over-bad masked-over-never-set-bad masked-over-clear-ignored-bad \
  masked-over-clear-wins-bad masked-over-unmasked-sets-bad masked-over-live-mask-bad \
  masked-over-cfg-reset-bad

# Run the masked_over run on the RTL under a folder, with a time limit: $(call masked_over_run,DIR,RTL_ROOT)
define masked_over_run
	@printf '%s\n' +define+FUNCTIONAL $(CELL_MODELS) $(addprefix $(2)/,$(RTL_FILES)) \
	  $(BENCH_FILES) > $(1)/files.f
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
	cp -r rtl $(MASKED_OVER_DIR)/$(1)/
	patch -p1 --batch -d $(MASKED_OVER_DIR)/$(1) < tests/masked_over/$(1).patch
	$(call masked_over_run,$(MASKED_OVER_DIR)/$(1),$(MASKED_OVER_DIR)/$(1))
	@if grep -q '^BENCH PASS' $(MASKED_OVER_DIR)/$(1)/masked_over.log; then \
	  echo "$@: the run passed with $(3)"; exit 1; fi
	@grep -q '^simulator exit 1 ' $(MASKED_OVER_DIR)/$(1)/masked_over.log
	@grep -q '^BENCH FAIL' $(MASKED_OVER_DIR)/$(1)/masked_over.log
	@grep -m 1 'MISMATCH .*$(2)' $(MASKED_OVER_DIR)/$(1)/masked_over.log
	@echo "$@: the masked_over run failed with $(3), as it must"
endef

masked-over:
	@mkdir -p $(MASKED_OVER_DIR)/rtl
	@echo "masked-over: RTL, log $(MASKED_OVER_DIR)/rtl/masked_over.log"
	$(call masked_over_run,$(MASKED_OVER_DIR)/rtl,.)
	@grep -q '^simulator exit 0 ' $(MASKED_OVER_DIR)/rtl/masked_over.log
	@grep -q '^BENCH PASS' $(MASKED_OVER_DIR)/rtl/masked_over.log
	@! grep -q 'BENCH FAIL' $(MASKED_OVER_DIR)/rtl/masked_over.log
	@echo "masked-over: the masked_over run passed on the RTL"

masked-over-never-set-bad:
	$(call masked_over_broken,never_set,compare of masked phase 1: STATUS .* after cycles,a flag that never sets)

masked-over-clear-ignored-bad:
	$(call masked_over_broken,clear_ignored,after an alarm clear: STATUS .*expected MASKED_OVER 0,a clear that leaves the flag set)

masked-over-clear-wins-bad:
	$(call masked_over_broken,clear_wins,set and clear in one cycle: STATUS .*expected MASKED_OVER 1,a clear that wins over a set)

masked-over-unmasked-sets-bad:
	$(call masked_over_broken,unmasked_sets,phase 0. not masked. over the threshold: STATUS .*expected MASKED_OVER 0,a flag that unmasked phases set)

masked-over-live-mask-bad:
	$(call masked_over_broken,live_mask,phase 6. masked only in the register: STATUS .*expected MASKED_OVER 0,a flag that reads the register mask)

masked-over-cfg-reset-bad:
	$(call masked_over_broken,cfg_reset_clears,after cfg_rst_n. MASKED_OVER lost,a flag that cfg_rst_n clears)

masked-over-bad: masked-over-never-set-bad masked-over-clear-ignored-bad masked-over-clear-wins-bad \
  masked-over-unmasked-sets-bad masked-over-live-mask-bad masked-over-cfg-reset-bad
