# Memory self-test runs of the bench
# These runs compile the bench with the macro probes, which check the guard
# cycles at every macro and put faults into the macros' models. The failure
# cases run them on broken copies of the RTL, each of which must fail on its
# own message.
SELF_TEST_DIR = $(BUILD)/self_test
SELF_TEST_PROBE := tests/self_test/sjm_macro_probe.sv
SELF_TEST_RUNS := self_test self_test_faults self_test_meet
SELF_TEST_PERIODS := 7.142 6.25
SELF_TEST_SECONDS ?= 300

.PHONY: bench-self-test bench-self-test-bad bench-self-test-guard-bad bench-self-test-compare-bad \
  bench-self-test-transform-bad bench-self-test-armed-bad bench-self-test-reads-bad bench-self-test-capture-bad \
  bench-self-test-status-bad bench-self-test-time-bad bench-self-test-netlist

# Write the file list of the bench with the probes on the RTL under a folder:
# $(call self_test_files,DIR,RTL_ROOT)
define self_test_files
	@mkdir -p $(1)
	@printf '%s\n' +define+FUNCTIONAL $(CELL_MODELS) $(addprefix $(2)/,$(RTL_FILES)) $(BENCH_FILES) \
	  $(SELF_TEST_PROBE) > $(1)/files.f
endef

# Run one run at one period with a time limit, and note the exit and the time:
# $(call self_test_run,DIR,RUN,PERIOD)
define self_test_run
	@begin=$$(date +%s.%N); status=0; \
	  timeout $(SELF_TEST_SECONDS) bash -o pipefail -c \
	    '$(call simulate,$(1)/files.f,$(BENCH_TOP),+test=$(2) +period_ns=$(3),$(1)/$(2)_$(3).log) > /dev/null' || status=$$?; \
	  seconds=$$(echo "$$(date +%s.%N) - $$begin" | bc); \
	  echo "simulator exit $$status after $$seconds s" | tee -a $(1)/$(2)_$(3).log
endef

# Every run at both grades' periods on the RTL
bench-self-test:
	$(call self_test_files,$(SELF_TEST_DIR)/rtl,.)
	@failed=0; \
	for period in $(SELF_TEST_PERIODS); do \
	  for run in $(SELF_TEST_RUNS); do \
	    log=$(SELF_TEST_DIR)/rtl/$${run}_$$period.log; \
	    begin=$$(date +%s.%N); status=0; \
	    timeout $(SELF_TEST_SECONDS) bash -o pipefail -c \
	      "$(call simulate,$(SELF_TEST_DIR)/rtl/files.f,$(BENCH_TOP),+test=$$run +period_ns=$$period,$$log) > /dev/null" \
	      || status=$$?; \
	    seconds=$$(echo "$$(date +%s.%N) - $$begin" | bc); \
	    echo "simulator exit $$status after $$seconds s" >> $$log; \
	    if [ $$status -eq 0 ] && grep -q '^BENCH PASS' $$log && ! grep -q 'BENCH FAIL' $$log; then \
	      echo "bench-self-test: run $$run at $$period ns passed in $$seconds s"; \
	    else \
	      echo "bench-self-test: run $$run at $$period ns FAILED (exit $$status), see $$log"; \
	      grep -m 4 'MISMATCH' $$log | sed 's/^/  /' || true; \
	      failed=1; \
	    fi; \
	  done; \
	done; \
	exit $$failed

# Faults in the macros of a netlist, with the kit's cell models and no timing
# The probes are bound to the macro's cell, so they find the macros in a flat netlist too.
SELF_TEST_NETLIST ?= $(SYNTH_NETLIST)

bench-self-test-netlist: $(SELF_TEST_NETLIST)
	@mkdir -p $(SELF_TEST_DIR)/netlist
	@printf '%s\n' +define+FUNCTIONAL $(NETLIST_MODELS) $(SELF_TEST_NETLIST) $(BENCH_FILES) $(SELF_TEST_PROBE) \
	  > $(SELF_TEST_DIR)/netlist/files.f
	@echo "bench-self-test-netlist: self_test_faults on $(SELF_TEST_NETLIST)"
	@begin=$$(date +%s.%N); status=0; \
	  timeout $(SELF_TEST_SECONDS) bash -o pipefail -c \
	    '$(call simulate_netlist,$(SELF_TEST_DIR)/netlist/files.f,$(BENCH_TOP),+test=self_test_faults,$(SELF_TEST_DIR)/netlist/self_test_faults.log) > /dev/null' \
	    || status=$$?; \
	  echo "simulator exit $$status after $$(echo "$$(date +%s.%N) - $$begin" | bc) s" | tee -a $(SELF_TEST_DIR)/netlist/self_test_faults.log
	@grep -q '^simulator exit 0 ' $(SELF_TEST_DIR)/netlist/self_test_faults.log
	@grep -q '^BENCH PASS' $(SELF_TEST_DIR)/netlist/self_test_faults.log
	@! grep -q 'BENCH FAIL' $(SELF_TEST_DIR)/netlist/self_test_faults.log
	@echo "bench-self-test-netlist: every fault failed its macro alone on the netlist"

# Break a copy of the RTL and require a run to fail with a message:
# $(call self_test_broken,FAULT,RUN,MESSAGE,WHAT)
define self_test_broken
	@rm -rf $(SELF_TEST_DIR)/$(1)
	@mkdir -p $(SELF_TEST_DIR)/$(1)
	cp -r rtl $(SELF_TEST_DIR)/$(1)/
	patch -p1 --batch -d $(SELF_TEST_DIR)/$(1) < tests/self_test/$(1).patch
	$(call self_test_files,$(SELF_TEST_DIR)/$(1),$(SELF_TEST_DIR)/$(1))
	$(call self_test_run,$(SELF_TEST_DIR)/$(1),$(2),7.142)
	@if grep -q '^BENCH PASS' $(SELF_TEST_DIR)/$(1)/$(2)_7.142.log; then \
	  echo "$@: the $(2) run passed with $(4)"; exit 1; fi
	@grep -q '^simulator exit 1 ' $(SELF_TEST_DIR)/$(1)/$(2)_7.142.log
	@grep -q '^BENCH FAIL' $(SELF_TEST_DIR)/$(1)/$(2)_7.142.log
	@grep -m 1 'MISMATCH .*$(3)' $(SELF_TEST_DIR)/$(1)/$(2)_7.142.log
	@echo "$@: the $(2) run failed with $(4), as it must"
endef

bench-self-test-guard-bad:
	$(call self_test_broken,lead_removed,self_test,self-test guard: macro [0-9] .*next to a change of A_BIST_EN,the sequencer's lead edges removed)

bench-self-test-compare-bad:
	$(call self_test_broken,compare_never_fails,self_test_faults,stuck-at-0 fault in macro 0: SELF_TEST .*expected DONE and FAIL bit 8 alone,a compare that never sets a fail bit)

bench-self-test-transform-bad:
	$(call self_test_broken,start_in_transform,self_test_meet,start in the last cycle of transform 2.*: SELF_TEST,a start taken during a transform)

bench-self-test-armed-bad:
	$(call self_test_broken,start_when_armed,self_test_meet,start [0-9]* cycles after a capture command: SELF_TEST,a start taken while a capture is armed)

bench-self-test-reads-bad:
	$(call self_test_broken,reads_not_held,self_test_meet,window read .* of test E answered in cycle,window reads served during the test)

bench-self-test-capture-bad:
	$(call self_test_broken,capture_held,self_test_meet,CAPTURE_COUNT 1 after a capture command during test A,a capture command during the test held)

bench-self-test-status-bad:
	$(call self_test_broken,busy_bit_inverted,self_test,STATUS [0-9a-f]*. SELF_TEST_BUSY set with no self-test running,STATUS bit 7 inverted)

bench-self-test-time-bad:
	$(call self_test_broken,done_early,self_test_meet,test C. with a start in its last cycle: SELF_TEST,a test one cycle short)

bench-self-test-bad: bench-self-test-guard-bad bench-self-test-compare-bad bench-self-test-transform-bad \
  bench-self-test-armed-bad bench-self-test-reads-bad bench-self-test-capture-bad bench-self-test-status-bad \
  bench-self-test-time-bad
