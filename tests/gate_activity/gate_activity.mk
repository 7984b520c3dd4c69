# Clock-gate activity
# The bench binds a probe into every clock gate cell. Sign-off runs it as an extra
# bench for coverage and mutants, but not at a release, so it also runs here as a
# check of its own. Each bad case must fail on its gate: a copy of the RTL whose
# capture schedule gate is held open by capture_step[3] stuck at 1, and one whose
# self-test sequencer gate stays open after the test.
GATE_ACTIVITY_DIR := $(BUILD)/gate_activity
GATE_ACTIVITY_BENCH := tests/gate_activity/sjm_gate_activity_tb.sv
GATE_ACTIVITY_TOP := sjm_gate_activity_tb
GATE_ACTIVITY_SECONDS ?= 20

.PHONY: gate-activity gate-activity-bad

# Run the bench on a list of files, with a time limit: $(call gate_activity_run,DIR)
define gate_activity_run
	@printf '%s\n' +define+FUNCTIONAL $(CELL_MODELS) $(2) $(GATE_ACTIVITY_BENCH) > $(1)/files.f
	@begin=$$(date +%s); status=0; \
	  timeout $(GATE_ACTIVITY_SECONDS) bash -o pipefail -c \
	    '$(call simulate,$(1)/files.f,$(GATE_ACTIVITY_TOP),,$(1)/gate_activity.log)' || status=$$?; \
	  echo "simulator exit $$status after $$(( $$(date +%s) - begin )) s" | tee -a $(1)/gate_activity.log
endef

gate-activity:
	@mkdir -p $(GATE_ACTIVITY_DIR)
	@echo "gate-activity: RTL, log $(GATE_ACTIVITY_DIR)/gate_activity.log"
	$(call gate_activity_run,$(GATE_ACTIVITY_DIR),$(RTL_FILES))
	@grep -q '^simulator exit 0 ' $(GATE_ACTIVITY_DIR)/gate_activity.log
	@grep -q '^BENCH PASS' $(GATE_ACTIVITY_DIR)/gate_activity.log
	@! grep -q 'BENCH FAIL' $(GATE_ACTIVITY_DIR)/gate_activity.log
	@echo "gate-activity: every clock gate stayed closed while its registers hold"

# Run the bench on a patched copy of the RTL and require a failure on one gate:
# $(call gate_activity_bad,DIR,PATCH,GATE,WHAT)
define gate_activity_bad
	@rm -rf $(1)
	@mkdir -p $(1)
	cp --parents $(RTL_FILES) $(1)/
	patch -p1 -d $(1) < $(2)
	$(call gate_activity_run,$(1),$(addprefix $(1)/,$(RTL_FILES)))
	@if grep -q '^BENCH PASS' $(1)/gate_activity.log; then \
	  echo "gate-activity-bad: the bench passed with $(4)"; exit 1; \
	fi
	@grep -q 'simulator exit 1 ' $(1)/gate_activity.log
	@grep -q 'FAIL $(3) open in tick' $(1)/gate_activity.log
	@grep -q '^BENCH FAIL' $(1)/gate_activity.log
	@echo "gate-activity-bad: the bench failed on $(4), as it must"
endef

gate-activity-bad:
	$(call gate_activity_bad,$(GATE_ACTIVITY_DIR)/stuck,tests/gate_activity/schedule_gate_stuck.patch,u_capture.u_schedule_gate,the schedule gate held open)
	@grep -q 'u_capture.u_schedule_gate opened [0-9]* times while the self-test held its registers' \
	  $(GATE_ACTIVITY_DIR)/stuck/gate_activity.log
	$(call gate_activity_bad,$(GATE_ACTIVITY_DIR)/test_gate,tests/gate_activity/test_gate_stuck.patch,u_self_test.u_test_clock_gate,the self-test gate open after the test)
