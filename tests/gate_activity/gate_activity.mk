# Clock-gate activity
# The bench binds a probe into every clock gate cell. Sign-off runs it as an extra
# bench for coverage and mutants, but not at a release, so it also runs here as a
# check of its own. The bad case must fail on a copy of the RTL whose capture
# schedule gate is held open by capture_step[3] stuck at 1.
GATE_ACTIVITY_DIR := $(BUILD)/gate_activity
GATE_ACTIVITY_BENCH := tests/gate_activity/sjm_gate_activity_tb.sv
GATE_ACTIVITY_TOP := sjm_gate_activity_tb
GATE_ACTIVITY_PATCH := tests/gate_activity/schedule_gate_stuck.patch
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

gate-activity-bad:
	@rm -rf $(GATE_ACTIVITY_DIR)/stuck
	@mkdir -p $(GATE_ACTIVITY_DIR)/stuck
	cp --parents $(RTL_FILES) $(GATE_ACTIVITY_DIR)/stuck/
	patch -p1 -d $(GATE_ACTIVITY_DIR)/stuck < $(GATE_ACTIVITY_PATCH)
	$(call gate_activity_run,$(GATE_ACTIVITY_DIR)/stuck,$(addprefix $(GATE_ACTIVITY_DIR)/stuck/,$(RTL_FILES)))
	@if grep -q '^BENCH PASS' $(GATE_ACTIVITY_DIR)/stuck/gate_activity.log; then \
	  echo "gate-activity-bad: the bench passed with the schedule gate held open"; exit 1; \
	fi
	@grep -q 'simulator exit 1 ' $(GATE_ACTIVITY_DIR)/stuck/gate_activity.log
	@grep -q 'FAIL u_capture.u_schedule_gate open in tick' $(GATE_ACTIVITY_DIR)/stuck/gate_activity.log
	@grep -q '^BENCH FAIL' $(GATE_ACTIVITY_DIR)/stuck/gate_activity.log
	@echo "gate-activity-bad: the bench failed on the schedule gate held open, as it must"
