# Comparison of release 3.2 with release 2.1
# Release 2.1 is the RTL, model and testbench of commit 19fe4c5, taken from git into the build
# folder at every run, so the working tree keeps no copy. Release 3.2 is rtl/. Release 2.1's
# testbench runs both, with every run that its design.json lists, because this checkout's
# testbench starts the self-test.
RELEASE_VERSION := 3.2
BASE_VERSION := 2.1
RELEASE_BASE_COMMIT := 19fe4c5
RELEASE_COMPARE := tests/release_compare/release_compare.py
RELEASE_DIR := $(BUILD)/release_compare
RELEASE_BASE := $(RELEASE_DIR)/base
RELEASE_RUNS = $(shell python3 $(RELEASE_COMPARE) runs --design $(RELEASE_BASE)/design.json)
RELEASE_JOBS ?= 4

# Periods: the release's two grades first, then any other period of BENCH_PERIODS
RELEASE_GRADE_PERIODS := 7.142 6.25
RELEASE_PERIODS = $(RELEASE_GRADE_PERIODS) $(filter-out $(RELEASE_GRADE_PERIODS),$(BENCH_PERIODS))

# Cell models of release 2.1's testbench, the kit's beside them
RELEASE_CELL_MODELS = $(patsubst tb/%,$(RELEASE_BASE)/tb/%,$(CELL_MODELS))

# Registers new in release 3.0, whose read data alone may differ: SELF_TEST and STATUS bit 7
# STATUS bit 0 now shows a capture until its transform starts, so it may read 1 where release 2.1
# reads it 0, but only while TRANSFORM_BUSY (bit 2) of release 2.1 is 0 and every other bit is equal.
RELEASE_ALLOWED_READS := --allow-read SELF_TEST:0016 --allow-read STATUS:0003:7 --allow-set STATUS:0003:0:2

release_sides = --base $(RELEASE_BASE) --base-design design.json --version $(RELEASE_VERSION) \
  --base-version $(BASE_VERSION)
release_base_files = $(shell python3 $(RELEASE_COMPARE) files $(release_sides))

# Release 2.1 as the proofs take it, with the SRAM's test clock and bit mask tied as in release 3.0
# The proofs compare each macro at its pins, and the macro reads its test pins only while A_BIST_EN
# is 1 (the kit's behavioural model selects each of them by it). A_BIST_EN and the other test pins
# are compared as they are, and the bench runs use the ties as written.
RELEASE_PROOF_BASE := $(RELEASE_DIR)/base_proof
RELEASE_PROOF_TIES := \
  --edit rtl/sjm_sram_256x32.sv ".A_BIST_CLK  (1'b0)," ".A_BIST_CLK  (clk)," \
  --edit rtl/sjm_sram_256x32.sv ".A_BIST_BM   (32'd0)" ".A_BIST_BM   ({32{1'b1}})"

# Release 2.1 as the proofs take it, with STATUS bit 0 read as in rtl/
# Bit 0 now shows a capture until its transform starts. The term reads four signals that
# release 2.1's control already has, so no register and no other read data change.
RELEASE_STATUS_FIND := transform_busy, capture_request & capture_waiting, capture_busy_q};
RELEASE_STATUS_REPLACE := transform_busy, capture_request & capture_waiting, capture_busy_q | capture_done_q | (capture_waiting & ~transform_busy)};
RELEASE_PROOF_STATUS := --edit rtl/sjm_control.sv "$(RELEASE_STATUS_FIND)" "$(RELEASE_STATUS_REPLACE)"
RELEASE_PROOF_EDITS = $(RELEASE_PROOF_TIES) $(RELEASE_PROOF_STATUS)

# Copy release 2.1 under a folder with the proofs' edits, each find text found exactly once:
# $(call release_proof_copy,ROOT,OUT_DIR)
release_proof_copy = python3 $(RELEASE_COMPARE) broken $(2) --root $(1) \
  --files $$(python3 $(RELEASE_COMPARE) files $(release_sides)) $(RELEASE_PROOF_EDITS)
proof_sides = --base $(RELEASE_PROOF_BASE) --base-design design.json --version $(RELEASE_VERSION) \
  --base-version $(BASE_VERSION)

.PHONY: release-base release-compare release-compare-sim release-compare-units release-compare-sim-bad \
  release-compare-units-bad release-broken release-compare-top-bad

# Take release 2.1 from git
release-base:
	@command -v git > /dev/null || { echo "release-base: git is not installed, so release $(BASE_VERSION) cannot be taken"; exit 1; }
	@git rev-parse --verify '$(RELEASE_BASE_COMMIT)^{commit}' > /dev/null \
	  || { echo "release-base: commit $(RELEASE_BASE_COMMIT) of release $(BASE_VERSION) is not in this repository"; exit 1; }
	rm -rf $(RELEASE_BASE)
	mkdir -p $(RELEASE_BASE)
	git archive $(RELEASE_BASE_COMMIT) rtl model tb design.json | tar -x -C $(RELEASE_BASE)
	@echo "release-base: release $(BASE_VERSION) from commit $(RELEASE_BASE_COMMIT) in $(RELEASE_BASE)"
	rm -rf $(RELEASE_PROOF_BASE)
	$(call release_proof_copy,$(RELEASE_BASE),$(RELEASE_PROOF_BASE))
	cp $(RELEASE_BASE)/design.json $(RELEASE_PROOF_BASE)/

# Bench runs, one for each run of release 2.1's design.json at each period
RELEASE_SIM_LOGS = $(or $(foreach period,$(RELEASE_PERIODS),$(addprefix $(RELEASE_DIR)/sim/$(period)/,$(addsuffix .log,$(RELEASE_RUNS)))),\
  $(error release-compare: design.json lists no bench run, or no period is given))

# Units proved, those whose text differs as the comparison of texts lists them in changed.txt
# With at most eight units to prove, two proofs a unit and four jobs, a budget of 300 s a proof
# keeps the whole comparison within about 20 minutes.
RELEASE_UNIT_OUT := $(RELEASE_DIR)/units
RELEASE_UNIT_SECONDS ?= 300
# A sub-make given no status file would build the default goal, so callers skip it then.
listed_status = $$(sed 's|.*|$(1)/&.status|' $(1)/changed.txt)

# Clocks, resets and parameters of each unit, as the top connects and sets them
# A unit that differs and has no entry here fails to run, since a guessed clock, reset or
# parameter could prove a circuit that the top does not build.
RELEASE_PROOF_UNITS := lichinga_sjm sjm_sram_256x32 sjm_fit_lane sjm_capture sjm_phase sjm_spectrum sjm_control \
  sjm_cfg_bridge
unit_clocks = $(UNIT_CLOCKS_$(1))
unit_resets = $(UNIT_RESETS_$(1))
unit_parameters = $(UNIT_PARAMETERS_$(1))
unit_held = $(UNIT_HELD_$(1))

UNIT_CLOCKS_lichinga_sjm := clk cfg_clk
UNIT_RESETS_lichinga_sjm := rst_n cfg_rst_n
UNIT_PARAMETERS_lichinga_sjm := MAC_LANES=$(MAC_LANES)

UNIT_CLOCKS_sjm_sram_256x32 := clk
UNIT_RESETS_sjm_sram_256x32 := rst_n

UNIT_CLOCKS_sjm_fit_lane := clk
UNIT_RESETS_sjm_fit_lane := rst_n

UNIT_CLOCKS_sjm_capture := clk
UNIT_RESETS_sjm_capture := rst_n

UNIT_CLOCKS_sjm_phase := clk
UNIT_RESETS_sjm_phase := rst_n

UNIT_CLOCKS_sjm_spectrum := clk
UNIT_RESETS_sjm_spectrum := core_rst_n
UNIT_PARAMETERS_sjm_spectrum := MAC_LANES=$(MAC_LANES)

UNIT_CLOCKS_sjm_control := clk
UNIT_RESETS_sjm_control := core_rst_n
UNIT_PARAMETERS_sjm_control := MAC_LANES=$(MAC_LANES)

UNIT_CLOCKS_sjm_cfg_bridge := cfg_clk clk
UNIT_RESETS_sjm_cfg_bridge := cfg_rst_n core_rst_n

# Request bit held at 0 in every word, besides scan_en and the inputs new in release 3.0
# A COMMAND write with bit 3 set starts the self-test or sets REFUSED. The equivalence tool holds
# an input for the whole proof and takes no assumption on a sequence, so bit 3 is held in every
# request word, headers and other registers' data included. The bench runs stand for the rest.
UNIT_HELD_sjm_control := req_data[3]
UNIT_HELD_lichinga_sjm := cfg_in_data[3]

# The top is proved in two parts. The open synthesis tool first proves on the top's own RTL
# that the self-test stays idle from reset while bit 3 of every request word is 0
# (self_test_idle.sh): start and REFUSED stay 0 and the sequencer drives 0 on every output.
# The equivalence tool then proves a copy, in which those are held at 0, equal to release 2.1.
# The copy drives the same constants that the first part proves, so the two together prove
# the top itself. The first part holds scan_en and test_mode at 0 and the reset pins to the
# interface's rule, so the whole claim is made under those conditions.
RELEASE_IDLE_SECONDS ?= 900
release_idle_start := --edit rtl/sjm_control.sv "self_test_start <= self_test_accept;" "self_test_start <= 1'b0;"
release_idle_refused := --edit rtl/sjm_control.sv "end else if (command_write & word[3]) begin" "end else if (1'b0) begin"
RELEASE_IDLE_STAND_IN := module sjm_self_test_idle (input logic clk, input logic rst_n, input logic scan_en, \
  input logic start, output logic bist_enable, output logic bist_write, output logic bist_read, \
  output logic [7:0] bist_address, output logic [1:0] bist_data, output logic bist_check, \
  output logic [1:0] bist_expect, output logic bist_clear, input logic [7:0] bist_fail, output logic busy, \
  output logic done, output logic [7:0] fail); assign {bist_enable, bist_write, bist_read, bist_address, \
  bist_data, bist_check, bist_expect, bist_clear, busy, done, fail} = '0; endmodule
release_idle_stand_in := --edit rtl/lichinga_sjm.sv "  sjm_self_test u_self_test (" "  sjm_self_test_idle u_self_test (" \
  --edit rtl/sjm_self_test.sv "module sjm_self_test (" "$(RELEASE_IDLE_STAND_IN) module sjm_self_test ("
UNIT_IDLE_lichinga_sjm := $(release_idle_start) $(release_idle_refused) $(release_idle_stand_in)

# Idle self-test proof on a tree of RTL: $(call release_idle_proof,ROOT,OUT_DIR)
release_idle_proof = MAC_LANES=$(MAC_LANES) RTL_FILES="$(RTL_FILES)" \
  tests/release_compare/self_test_idle.sh $(1) $(2) $(RELEASE_IDLE_SECONDS)

# Modules proved inside the unit that holds them
# The CORDIC has no reset of its own. The ingress and the MAC lane have no scan_en, which the
# proof holds at 0, and the equivalence tool refuses a held input that the unit lacks. The
# synchronizers and clock gate serve several units, so a change in them is proved in the whole
# design. The self-test sequencer has no twin in release 2.1, so it is proved as part of the top.
release_enclosing := --inside sjm_cordic=sjm_phase --inside sjm_mac_lane=sjm_spectrum \
  --inside sjm_ingress=lichinga_sjm --inside sjm_sync=sjm_cfg_bridge --inside sjm_async_fifo=sjm_cfg_bridge \
  --inside sjm_reset_sync=lichinga_sjm --inside sjm_clock_gate=lichinga_sjm --inside sjm_self_test=lichinga_sjm

# Compare the texts of the RTL under a folder with release 2.1: $(call release_texts,ROOT,OUT_DIR)
release_texts = python3 $(RELEASE_COMPARE) changed $(release_sides) $(release_enclosing) --new $(1) \
  --out $(2)/changed.txt

define release_sim_wrapper
	python3 $(RELEASE_COMPARE) wrapper $(release_sides) $(RELEASE_ALLOWED_READS) --out $(RELEASE_DIR)/sim \
	  $(RELEASE_CELL_MODELS)
endef

# Summary of the units, with the bench runs of the same target where it made them: $(call release_unit_summary,BENCH)
release_narrowed = $(foreach unit,$(RELEASE_PROOF_UNITS),$(if $(UNIT_HELD_$(unit)),--narrowed '$(unit)=$(UNIT_HELD_$(unit))'))
release_unit_summary = python3 $(RELEASE_COMPARE) unit-summary $(RELEASE_UNIT_OUT) $(release_narrowed) \
  $(RELEASE_PROOF_EDITS) --version $(RELEASE_VERSION) --base-version $(BASE_VERSION) $(1) | tee $(RELEASE_UNIT_OUT)/summary.txt
release_bench = --bench $(RELEASE_DIR)/sim --runs $(RELEASE_RUNS) --periods $(RELEASE_PERIODS)
release_sim_summary = python3 $(RELEASE_COMPARE) summary $(RELEASE_DIR)/sim --runs $(RELEASE_RUNS) \
  --periods $(RELEASE_PERIODS) --version $(RELEASE_VERSION) --base-version $(BASE_VERSION) \
  $(RELEASE_ALLOWED_READS) | tee $(RELEASE_DIR)/sim/summary.txt

# Proofs and bench runs share one pool of jobs, one thread each
# The bench runs are judged first, since the summary of the units names them for any proof
# that did not decide.
release-compare: release-base
	@rm -rf $(RELEASE_UNIT_OUT) $(RELEASE_DIR)/sim
	$(call release_texts,.,$(RELEASE_UNIT_OUT))
	$(release_sim_wrapper)
	@begin=$$(date +%s); status=0; \
	  $(MAKE) --no-print-directory -k -j $(RELEASE_JOBS) THREADS=1 $(call listed_status,$(RELEASE_UNIT_OUT)) \
	    $(RELEASE_SIM_LOGS) || status=1; \
	  $(release_sim_summary) || status=1; \
	  $(call release_unit_summary,$(release_bench)) || status=1; \
	  echo "release-compare: $$(( $$(date +%s) - begin )) s, $$([ $$status -eq 0 ] && echo passed || echo FAILED)"; \
	  exit $$status

release-compare-sim: release-base
	@rm -rf $(RELEASE_DIR)/sim
	$(release_sim_wrapper)
	@begin=$$(date +%s); status=0; \
	  $(MAKE) --no-print-directory -k -j $(RELEASE_JOBS) THREADS=1 $(RELEASE_SIM_LOGS) || status=1; \
	  $(release_sim_summary) || status=1; \
	  echo "release-compare-sim: $$(( $$(date +%s) - begin )) s"; \
	  exit $$status

release-compare-units: release-base
	@rm -rf $(RELEASE_UNIT_OUT)
	$(call release_texts,.,$(RELEASE_UNIT_OUT))
	@begin=$$(date +%s); status=0; statuses="$(call listed_status,$(RELEASE_UNIT_OUT))"; \
	  if [ -n "$$statuses" ]; then \
	    $(MAKE) --no-print-directory -k -j $(RELEASE_JOBS) THREADS=1 $$statuses || status=1; \
	  fi; \
	  $(call release_unit_summary,) || status=1; \
	  echo "release-compare-units: $$(( $$(date +%s) - begin )) s"; \
	  exit $$status

# Bench runs on the wrapper, which runs release 3.2 beside release 2.1 and compares every output
# A log lies at FOLDER/PERIOD/RUN.log, and the wrapper's file list at FOLDER/files.f.
release_log_period = $(notdir $(patsubst %/,%,$(dir $(1))))
release_log_list = $(dir $(patsubst %/,%,$(dir $(1))))files.f

$(RELEASE_DIR)/%.log: FORCE
	@mkdir -p $(dir $@)
	@echo "release-compare: run $(notdir $*) at $(call release_log_period,$@) ns in $(dir $@)"
	@plusargs=$$(python3 $(RELEASE_COMPARE) plusargs $(notdir $*) --design $(RELEASE_BASE)/design.json); \
	  status=0; begin=$$(date +%s); \
	  $(call simulate,$(call release_log_list,$@),$(BENCH_TOP),$$plusargs +period_ns=$(call release_log_period,$@),$@.out) \
	  > /dev/null || status=$$?; \
	  { cat $@.out; echo "simulator exit $$status"; echo "simulator seconds $$(( $$(date +%s) - begin ))"; } > $@; \
	  rm -f $@.out; \
	  echo "release-compare: run $(notdir $*) at $(call release_log_period,$@) ns ended, $$(grep -m1 '^RELEASE COMPARE [PF]' $@ || echo 'no comparison summary')"

# Proof of one unit
# The unit of release 3.2 is synthesized alone and proved equal to its own RTL. Its netlist is
# then proved from its resets equal to a renamed copy of release 2.1's module, with the inputs
# new in release 3.0 held at 0 and its new outputs left out. A unit with UNIT_IDLE edits, the
# top, is first proved to keep the self-test idle, and its copy with those edits is then
# synthesized and proved in its place. A status file under a broken copy's folder takes that
# copy's RTL.
unit_root = $(if $(filter broken_%,$(firstword $(subst /, ,$(1)))),$(RELEASE_DIR)/$(firstword $(subst /, ,$(1))),.)

$(RELEASE_DIR)/%.status: EQ_DIR = $(RELEASE_DIR)/$*
$(RELEASE_DIR)/%.status: UNIT = $(notdir $*)
$(RELEASE_DIR)/%.status: UNIT_RTL = $(call unit_root,$*)
$(RELEASE_DIR)/%.status: PROOF_RTL = $(if $(UNIT_IDLE_$(UNIT)),$(EQ_DIR)/idle_rtl,$(UNIT_RTL))
$(RELEASE_DIR)/%.status: FORCE
	@rm -rf $(EQ_DIR) $@ $@.new
	@mkdir -p $(EQ_DIR)

# Refuse a unit without clocks, resets and parameters
	@if [ -z "$(filter $(UNIT),$(RELEASE_PROOF_UNITS))" ]; then \
	  echo "release-compare-units: $(UNIT) has no clocks, resets and parameters in release_compare.mk, so it is not proved"; \
	  echo "entries 1 0" >> $@.new; \
	fi
	@if [ ! -s $@.new ]; then \
	  python3 $(RELEASE_COMPARE) unit-wrapper $(UNIT) $(proof_sides) --new $(UNIT_RTL) --out $(EQ_DIR)/base_$(UNIT).sv \
	    --held $(EQ_DIR)/held.txt --removed $(EQ_DIR)/removed.txt || echo "wrapper 1 0" >> $@.new; \
	fi

# Prove the self-test idle in the unit's own RTL, and copy the RTL with it held idle
	@if [ ! -s $@.new ] && $(if $(UNIT_IDLE_$(UNIT)),true,false); then \
	  echo "release-compare-units: $(UNIT) self-test idle from reset in $(UNIT_RTL), with the open synthesis tool"; \
	  begin=$$(date +%s); status=0; \
	  $(call release_idle_proof,$(UNIT_RTL),$(EQ_DIR)/idle) > $(EQ_DIR)/idle.log 2>&1 || status=$$?; \
	  echo "idle $$status $$(( $$(date +%s) - begin ))" >> $@.new; \
	  grep -E '^self-test-idle: (PASS|FAIL|UNDECIDED)' $(EQ_DIR)/idle.log || echo "release-compare-units: $(UNIT) self-test idle proof exit $$status"; \
	  python3 $(RELEASE_COMPARE) broken $(PROOF_RTL) --root $(UNIT_RTL) --files $(RTL_FILES) $(UNIT_IDLE_$(UNIT)) \
	    > $(EQ_DIR)/idle_rtl.log || echo "copy 1 0" >> $@.new; \
	fi

# Synthesize the unit alone
	@if ! grep -qE '^(entries|wrapper|copy) ' $@.new 2> /dev/null; then \
	  echo "release-compare-units: $(UNIT) synthesis from $(PROOF_RTL)"; \
	  begin=$$(date +%s); status=0; \
	  $(call synthesize_unit,$(UNIT),$(EQ_DIR)/synth,$(call unit_parameters,$(UNIT)),$(addprefix $(PROOF_RTL)/,$(RTL_FILES)),$(EQ_DIR)/synth.log) \
	    || status=$$?; \
	  test -s $(EQ_DIR)/synth/$(UNIT).v || status=5; \
	  echo "synthesis $$status $$(( $$(date +%s) - begin ))" >> $@.new; \
	fi

# Prove the netlist equal to its own RTL
	@begin=$$(date +%s); status=0; \
	  if grep -q '^synthesis 0 ' $@.new; then \
	    echo "release-compare-units: $(UNIT) netlist against its RTL"; \
	    $(call prove_equal_unit,rtl,$(EQ_DIR)/synth/$(UNIT).v,$(EQ_DIR)/synth/stages,$(UNIT),$(UNIT),$(PROOF_RTL),$(RTL_FILES),$(call unit_parameters,$(UNIT)),$(call unit_clocks,$(UNIT)),) \
	      || status=$$?; \
	    echo "rtl $$status $$(( $$(date +%s) - begin ))" >> $@.new; \
	  fi

# Prove the netlist equal to release 2.1's module from reset
	@begin=$$(date +%s); status=0; \
	  if grep -q '^synthesis 0 ' $@.new; then \
	    held=$$(echo $$(xargs < $(EQ_DIR)/held.txt) $(call unit_held,$(UNIT))); removed="$$(xargs < $(EQ_DIR)/removed.txt)"; \
	    echo "release-compare-units: $(UNIT) netlist against release $(BASE_VERSION) from reset, held at 0: scan_en $$held"; \
	    echo "$$held" | xargs -n1 > $(EQ_DIR)/held_all.txt; \
	    $(call prove_equal_unit,base,$(EQ_DIR)/synth/$(UNIT).v,$(EQ_DIR)/synth/stages,$(UNIT),base_$(UNIT),$(RELEASE_PROOF_BASE),$(release_base_files) $(abspath $(EQ_DIR))/base_$(UNIT).sv,$(call unit_parameters,$(UNIT)),$(call unit_clocks,$(UNIT)),$(call unit_resets,$(UNIT)),$$held,$$removed) \
	      || status=$$?; \
	    echo "base $$status $$(( $$(date +%s) - begin ))" >> $@.new; \
	  fi
	@mv $@.new $@
	@echo "release-compare-units: $(UNIT) done, $$(tr '\n' ' ' < $@)"

# Broken copies of release 3.2
# Each copy is rtl/ with the edits of its EDITS, every find text found exactly once in rtl/.
# The edits stay out of the fit lane, which a faster grade may still change. The bench runs side
# by side must find the first ten, and the proofs the first eight. The proofs cannot see the
# next two, whose difference shows only after a whole transform, deeper than the proof of the
# engine reaches. The comment copy changes a comment alone, so the comparison of texts must name
# its unit and the proof must then pass. The status_busy copy sets the allowed bit, so the bench
# runs must name it as allowed and count no mismatch.
RELEASE_BROKEN_COPIES := top control alarm_late spectrum status_bit register test_enable shown_in_transform \
  unmasked masked_alarm
RELEASE_PROOF_COPIES := top control alarm_late spectrum status_bit register test_enable shown_in_transform
RELEASE_TEXT_COPIES := comment
RELEASE_ALLOWED_COPIES := status_busy

# The top drives scan_out[0] high, which the testbench never looks at
RELEASE_BROKEN_top_UNIT := lichinga_sjm
RELEASE_BROKEN_top_EDITS := --edit rtl/lichinga_sjm.sv "assign scan_out = '0;" "assign scan_out = 16'h0001;"
RELEASE_BROKEN_top_RUN := test-registers,then-decode
RELEASE_BROKEN_top_EXPECT := scan_out is

# STATUS bit 6 reads the complement of the flag
RELEASE_BROKEN_control_UNIT := sjm_control
RELEASE_BROKEN_control_EDITS := --edit rtl/sjm_control.sv "masked_over, alarm_out, restart_held" \
  "~masked_over, alarm_out, restart_held"
RELEASE_BROKEN_control_RUN := test-registers,then-decode
RELEASE_BROKEN_control_EXPECT := bits 00000040 differ, in the data word at address 0003

# The alarm output and STATUS bit 5 rise and fall one cycle late, through one more register
RELEASE_BROKEN_alarm_late_UNIT := sjm_control
RELEASE_BROKEN_alarm_late_EDITS := \
  --edit rtl/sjm_control.sv "  logic        done_q;" "  logic        done_q, alarm_late;" \
  --edit rtl/sjm_control.sv "      alarm_out <= 1'b0;" "      alarm_out <= 1'b0; alarm_late <= 1'b0;" \
  --edit rtl/sjm_control.sv "      alarm_out <= alarm;" "      alarm_late <= alarm; alarm_out <= alarm_late;"
RELEASE_BROKEN_alarm_late_RUN := test-band
RELEASE_BROKEN_alarm_late_EXPECT := alarm is

# The alarm's mask term is joined with an OR, so the alarm rises after reset whatever the band power
RELEASE_BROKEN_spectrum_UNIT := sjm_spectrum
RELEASE_BROKEN_spectrum_EDITS := --edit rtl/sjm_spectrum.sv "& ~alarm_mask_used[out_phase];" "| ~alarm_mask_used[out_phase];"
RELEASE_BROKEN_spectrum_RUN := test-registers,then-decode
RELEASE_BROKEN_spectrum_EXPECT := alarm is

# STATUS bit 5 reads the flag as well as the alarm
RELEASE_BROKEN_status_bit_UNIT := sjm_control
RELEASE_BROKEN_status_bit_EDITS := --edit rtl/sjm_control.sv "masked_over, alarm_out, restart_held" \
  "masked_over, alarm_out | masked_over, restart_held"
RELEASE_BROKEN_status_bit_RUN := test-mask
RELEASE_BROKEN_status_bit_EXPECT := bits 00000020 differ, in the data word at address 0003

# ALARM_PHASES reads the flag in bit 16
RELEASE_BROKEN_register_UNIT := sjm_control
RELEASE_BROKEN_register_EDITS := --edit rtl/sjm_control.sv "16'h000E: register_data[15:0] = alarm_phases;" \
  "16'h000E: register_data[16:0] = {masked_over, alarm_phases};"
RELEASE_BROKEN_register_RUN := test-mask
RELEASE_BROKEN_register_EXPECT := bits 00010000 differ, in the data word at address 000e

# The SRAM's test enable is high whenever the reset is not, so no functional access reaches a macro
RELEASE_BROKEN_test_enable_UNIT := sjm_sram_256x32
RELEASE_BROKEN_test_enable_EDITS := --edit rtl/sjm_sram_256x32.sv ".A_BIST_EN   (bist_enable)," \
  ".A_BIST_EN   (bist_enable | rst_n),"
RELEASE_BROKEN_test_enable_RUN := test-registers,then-decode
RELEASE_BROKEN_test_enable_EXPECT := differ, in the data word at address 1000

# STATUS bit 0 loses the transform term, so it stays 1 into a transform until the transform's end warning
RELEASE_BROKEN_shown_in_transform_UNIT := sjm_control
RELEASE_BROKEN_shown_in_transform_EDITS := --edit rtl/sjm_control.sv "capture_done_q | (capture_waiting & ~transform_busy);" \
  "capture_done_q | capture_waiting;"
RELEASE_BROKEN_shown_in_transform_RUN := test-registers,then-decode
RELEASE_BROKEN_shown_in_transform_EXPECT := bits 00000001 differ, in the data word at address 0003

# The flag loses its mask term, so an unmasked phase over the threshold sets it
RELEASE_BROKEN_unmasked_UNIT := sjm_spectrum
RELEASE_BROKEN_unmasked_EDITS := --edit rtl/sjm_spectrum.sv "(band_sum > threshold_used) & alarm_mask_used[out_phase];" \
  "(band_sum > threshold_used);"
RELEASE_BROKEN_unmasked_RUN := test-band
RELEASE_BROKEN_unmasked_EXPECT := bits 00000040 differ, in the data word at address 0003

# The alarm loses its mask term, so a masked phase raises it
RELEASE_BROKEN_masked_alarm_UNIT := sjm_spectrum
RELEASE_BROKEN_masked_alarm_EDITS := --edit rtl/sjm_spectrum.sv "(band_sum > threshold_used) & ~alarm_mask_used[out_phase];" \
  "(band_sum > threshold_used);"
RELEASE_BROKEN_masked_alarm_RUN := test-mask
RELEASE_BROKEN_masked_alarm_EXPECT := alarm is

# A comment of control is worded differently
RELEASE_BROKEN_comment_UNIT := sjm_control
RELEASE_BROKEN_comment_EDITS := --edit rtl/sjm_control.sv "// Register the signals that arrive from across the die" \
  "// Register the signals that come from across the die"

# STATUS bit 7 reads 1, as if the self-test ran
RELEASE_BROKEN_status_busy_EDITS := --edit rtl/sjm_control.sv "{self_test_hold, masked_over," "{1'b1, masked_over,"
RELEASE_BROKEN_status_busy_RUN := test-registers,then-decode

broken_root = $(RELEASE_DIR)/broken_$(1)
broken_units = $(call broken_root,$(1))/units

define broken_copy
	rm -rf $(call broken_root,$(1))
	python3 $(RELEASE_COMPARE) broken $(call broken_root,$(1)) --files $(RTL_FILES) $(RELEASE_BROKEN_$(1)_EDITS)

endef

release-broken: release-base
	$(foreach copy,$(RELEASE_BROKEN_COPIES) $(RELEASE_TEXT_COPIES) $(RELEASE_ALLOWED_COPIES),$(call broken_copy,$(copy)))

# The comparison must fail on each broken copy at every period and name the difference
define sim_bad_period
	@grep -m2 -F '$(RELEASE_BROKEN_$(1)_EXPECT)' $(RELEASE_DIR)/sim_bad_$(1)/$(2)/$(RELEASE_BROKEN_$(1)_RUN).log \
	  || { echo "release-compare-sim-bad: no mismatch '$(RELEASE_BROKEN_$(1)_EXPECT)' for the broken copy $(1) at $(2) ns"; exit 1; }
	@grep -m1 '^RELEASE COMPARE FAIL' $(RELEASE_DIR)/sim_bad_$(1)/$(2)/$(RELEASE_BROKEN_$(1)_RUN).log \
	  || { echo "release-compare-sim-bad: no failing comparison for the broken copy $(1) at $(2) ns"; exit 1; }

endef

define sim_bad_check
	@if python3 $(RELEASE_COMPARE) summary $(RELEASE_DIR)/sim_bad_$(1) --runs $(RELEASE_BROKEN_$(1)_RUN) \
	    --periods $(RELEASE_PERIODS) --version $(RELEASE_VERSION) --base-version $(BASE_VERSION) \
	    $(RELEASE_ALLOWED_READS) > $(RELEASE_DIR)/sim_bad_$(1)/summary.txt; then \
	  cat $(RELEASE_DIR)/sim_bad_$(1)/summary.txt; \
	  echo "release-compare-sim-bad: the comparison passed on the broken copy $(1)"; exit 1; \
	fi
	$(foreach period,$(RELEASE_PERIODS),$(call sim_bad_period,$(1),$(period)))
	@echo "release-compare-sim-bad: the comparison failed on the broken copy $(1) in run $(RELEASE_BROKEN_$(1)_RUN) at $(RELEASE_PERIODS) ns, as it must"

endef

# The comparison must name the allowed difference of the status_busy copy and count no mismatch
define sim_allowed_period
	@grep -m1 -E '^RELEASE COMPARE ALLOWED STATUS bit 7: [0-9]+ words read, [1-9][0-9]* set in release $(RELEASE_VERSION), [1-9][0-9]* words differ, [1-9][0-9]* edges differ$$' \
	  $(RELEASE_DIR)/sim_bad_$(1)/$(2)/$(RELEASE_BROKEN_$(1)_RUN).log \
	  || { echo "release-compare-sim-bad: the copy $(1) at $(2) ns shows no allowed difference in STATUS bit 7"; exit 1; }
	@grep -m1 -E '^RELEASE COMPARE PASS: .*, mismatches 0$$' $(RELEASE_DIR)/sim_bad_$(1)/$(2)/$(RELEASE_BROKEN_$(1)_RUN).log \
	  || { echo "release-compare-sim-bad: the copy $(1) at $(2) ns counts a mismatch beside the allowed difference"; exit 1; }

endef

define sim_allowed_check
	$(foreach period,$(RELEASE_PERIODS),$(call sim_allowed_period,$(1),$(period)))
	@echo "release-compare-sim-bad: the comparison named STATUS bit 7 of the copy $(1) as the allowed difference at $(RELEASE_PERIODS) ns and counted no mismatch, as it must"

endef

define sim_bad_wrapper
	python3 $(RELEASE_COMPARE) wrapper $(release_sides) $(RELEASE_ALLOWED_READS) --new $(call broken_root,$(1)) \
	  --note "a broken copy of " --out $(RELEASE_DIR)/sim_bad_$(1) $(RELEASE_CELL_MODELS)

endef

release-compare-sim-bad: release-broken
	rm -rf $(foreach copy,$(RELEASE_BROKEN_COPIES) $(RELEASE_ALLOWED_COPIES),$(RELEASE_DIR)/sim_bad_$(copy))
	$(foreach copy,$(RELEASE_BROKEN_COPIES) $(RELEASE_ALLOWED_COPIES),$(call sim_bad_wrapper,$(copy)))
	$(MAKE) --no-print-directory -k -j $(RELEASE_JOBS) THREADS=1 \
	  $(foreach copy,$(RELEASE_BROKEN_COPIES) $(RELEASE_ALLOWED_COPIES),$(foreach period,$(RELEASE_PERIODS),$(RELEASE_DIR)/sim_bad_$(copy)/$(period)/$(RELEASE_BROKEN_$(copy)_RUN).log))
	$(foreach copy,$(RELEASE_BROKEN_COPIES),$(call sim_bad_check,$(copy)))
	$(foreach copy,$(RELEASE_ALLOWED_COPIES),$(call sim_allowed_check,$(copy)))

# The comparison of texts must name the changed unit of each copy besides the units in which
# release 3.2 itself differs, and no other. Every unit that a copy breaks differs in release 3.2
# already, so the edited file must also count other lines changed than in rtl/ itself.
RELEASE_OWN_UNITS := $(RELEASE_DIR)/release_units

define units_bad_texts
	@mkdir -p $(call broken_units,$(1))
	$(call release_texts,$(call broken_root,$(1)),$(call broken_units,$(1))) | tee $(call broken_units,$(1))/texts.txt
	@test "$$(sort -u $(call broken_units,$(1))/changed.txt)" = "$$({ cat $(RELEASE_OWN_UNITS)/changed.txt; echo $(RELEASE_BROKEN_$(1)_UNIT); } | sort -u)" \
	  || { echo "release-compare-units-bad: the comparison of texts did not name $(RELEASE_BROKEN_$(1)_UNIT) in the broken copy $(1), or named another unit than release $(RELEASE_VERSION) changes"; exit 1; }
	@file=$(word 2,$(RELEASE_BROKEN_$(1)_EDITS)); \
	  own=$$(grep -E "^  $$file " $(RELEASE_OWN_UNITS)/texts.txt || true); \
	  copy=$$(grep -E "^  $$file " $(call broken_units,$(1))/texts.txt || true); \
	  if [ -z "$$copy" ] || [ "$$copy" = "$$own" ]; then \
	    echo "release-compare-units-bad: the comparison of texts gives $$file alike in the broken copy $(1) and in rtl/"; exit 1; \
	  fi; \
	  echo "release-compare-units-bad: the comparison of texts named $(RELEASE_BROKEN_$(1)_UNIT) in the broken copy $(1), as it must, with $$file at '$${copy##* differs, }' against '$${own##* differs, }' in rtl/ itself"

endef

# The proof of each broken unit must end in a difference, not merely fail to decide
define units_bad_check
	@if python3 $(RELEASE_COMPARE) unit-summary $(call broken_units,$(1)) --only $(RELEASE_BROKEN_$(1)_UNIT) $(RELEASE_PROOF_EDITS) \
	    --version $(RELEASE_VERSION) --base-version $(BASE_VERSION) > $(call broken_units,$(1))/summary.txt; then \
	  cat $(call broken_units,$(1))/summary.txt; \
	  echo "release-compare-units-bad: the proof passed on the broken copy $(1)"; exit 1; \
	fi
	@cat $(call broken_units,$(1))/summary.txt
	@grep -q '^base 1 ' $(call broken_units,$(1))/$(RELEASE_BROKEN_$(1)_UNIT).status \
	  || { echo "release-compare-units-bad: the broken copy $(1) did not end in a difference from release $(BASE_VERSION)"; exit 1; }
	@echo "release-compare-units-bad: $(RELEASE_BROKEN_$(1)_UNIT) of the broken copy $(1) is not equal to release $(BASE_VERSION), as it must"

endef

# A unit whose comment alone changed must be proved equal
define units_text_check
	@python3 $(RELEASE_COMPARE) unit-summary $(call broken_units,$(1)) --only $(RELEASE_BROKEN_$(1)_UNIT) $(RELEASE_PROOF_EDITS) \
	  --version $(RELEASE_VERSION) --base-version $(BASE_VERSION) | tee $(call broken_units,$(1))/summary.txt \
	  || { echo "release-compare-units-bad: the proof failed on the copy $(1), whose comment alone changed"; exit 1; }
	@echo "release-compare-units-bad: $(RELEASE_BROKEN_$(1)_UNIT) of the copy $(1) is proved equal to release $(BASE_VERSION), as it must"

endef

# The copy of release 2.1 for the proofs must stop when the find text of STATUS bit 0 is missing
# or found twice, so that no proof runs against a release 2.1 without the edit or with two
RELEASE_BASE_COPIES := status_missing status_twice
RELEASE_BASE_status_missing_EDITS := --edit rtl/sjm_control.sv "$(RELEASE_STATUS_FIND)" \
  "$(subst capture_busy_q,capture_busy_q ,$(RELEASE_STATUS_FIND))"
RELEASE_BASE_status_missing_EXPECT := is not found exactly once in the RTL, in rtl/sjm_control.sv (0 times in all)
RELEASE_BASE_status_twice_EDITS := --edit rtl/sjm_control.sv "16'h0004: register_data[3:0] = fit_shift;" \
  "16'h0004: register_data[3:0] = fit_shift; // $(RELEASE_STATUS_FIND)"
RELEASE_BASE_status_twice_EXPECT := is not found exactly once in the RTL, in rtl/sjm_control.sv (2 times in all)

define proof_copy_bad
	rm -rf $(RELEASE_DIR)/broken_base_$(1) $(RELEASE_DIR)/broken_base_$(1)_proof
	python3 $(RELEASE_COMPARE) broken $(RELEASE_DIR)/broken_base_$(1) --root $(RELEASE_BASE) \
	  --files $$(python3 $(RELEASE_COMPARE) files $(release_sides)) $(RELEASE_BASE_$(1)_EDITS)
	@if $(call release_proof_copy,$(RELEASE_DIR)/broken_base_$(1),$(RELEASE_DIR)/broken_base_$(1)_proof) \
	    > $(RELEASE_DIR)/broken_base_$(1)/proof_copy.log 2>&1; then \
	  cat $(RELEASE_DIR)/broken_base_$(1)/proof_copy.log; \
	  echo "release-compare-units-bad: the proofs' copy of release $(BASE_VERSION) was written from the broken copy $(1)"; exit 1; \
	fi
	@grep -F '$(RELEASE_BASE_$(1)_EXPECT)' $(RELEASE_DIR)/broken_base_$(1)/proof_copy.log \
	  || { cat $(RELEASE_DIR)/broken_base_$(1)/proof_copy.log; echo "release-compare-units-bad: the proofs' copy of the broken copy $(1) stopped on another error"; exit 1; }
	@echo "release-compare-units-bad: the proofs' copy of release $(BASE_VERSION) stopped on the broken copy $(1), as it must"

endef

# Only the unit that each copy breaks is proved, and release-compare proves the units of release 3.2
release-compare-units-bad: release-broken
	$(foreach copy,$(RELEASE_BASE_COPIES),$(call proof_copy_bad,$(copy)))
	@mkdir -p $(RELEASE_OWN_UNITS)
	$(call release_texts,.,$(RELEASE_OWN_UNITS)) | tee $(RELEASE_OWN_UNITS)/texts.txt
	$(foreach copy,$(RELEASE_PROOF_COPIES) $(RELEASE_TEXT_COPIES),$(call units_bad_texts,$(copy)))
	$(MAKE) --no-print-directory -k -j $(RELEASE_JOBS) THREADS=1 \
	  $(foreach copy,$(RELEASE_PROOF_COPIES) $(RELEASE_TEXT_COPIES),$(call broken_units,$(copy))/$(RELEASE_BROKEN_$(copy)_UNIT).status)
	$(foreach copy,$(RELEASE_PROOF_COPIES),$(call units_bad_check,$(copy)))
	$(foreach copy,$(RELEASE_TEXT_COPIES),$(call units_text_check,$(copy)))

# The idle proof of the top must fail on each copy that lets the self-test start while bit 3 of
# every request word is 0: a COMMAND write with bit 2 (alarm clear) starts the test, or the
# request FIFO offers the word after the oldest, so that a slot that no write has reached since
# power-up can be read
RELEASE_IDLE_COPIES := start_on_clear fifo_ahead
RELEASE_BROKEN_start_on_clear_EDITS := --edit rtl/sjm_control.sv "command_write & word[3] & ~word[0]" \
  "command_write & word[2] & ~word[0]"
RELEASE_BROKEN_fifo_ahead_EDITS := --edit rtl/sjm_async_fifo.sv "storage[read_binary[ADDRESS_BITS-1:0]];" \
  "storage[read_binary[ADDRESS_BITS-1:0] + 1'b1];"

$(RELEASE_DIR)/broken_%/idle.log: FORCE
	@echo "release-compare-top-bad: self-test idle proof of the broken copy $*"
	@status=0; $(call release_idle_proof,$(RELEASE_DIR)/broken_$*,$(RELEASE_DIR)/broken_$*/idle) > $@.out 2>&1 || status=$$?; \
	  { cat $@.out; echo "exit $$status"; } > $@; rm -f $@.out; \
	  echo "release-compare-top-bad: $* ended, $$(grep -m1 -E '^self-test-idle: (PASS|FAIL|UNDECIDED)' $@ || echo 'no verdict'), exit $$status"

define idle_bad_check
	@grep -q '^self-test-idle: FAIL' $(RELEASE_DIR)/broken_$(1)/idle.log && grep -qx 'exit 1' $(RELEASE_DIR)/broken_$(1)/idle.log \
	  || { tail -n 5 $(RELEASE_DIR)/broken_$(1)/idle.log; echo "release-compare-top-bad: the idle proof did not fail on the broken copy $(1)"; exit 1; }
	@echo "release-compare-top-bad: the self-test leaves its idle values in the broken copy $(1), as it must: $$(grep -m1 'failed assertion' $(RELEASE_DIR)/broken_$(1)/idle.log | sed 's/.*\/\(sjm_self_test_idle_check.sv\)/the assertion at \1/')"

endef

release-compare-top-bad:
	$(foreach copy,$(RELEASE_IDLE_COPIES),$(call broken_copy,$(copy)))
	$(MAKE) --no-print-directory -k -j $(RELEASE_JOBS) THREADS=1 \
	  $(foreach copy,$(RELEASE_IDLE_COPIES),$(RELEASE_DIR)/broken_$(copy)/idle.log)
	$(foreach copy,$(RELEASE_IDLE_COPIES),$(call idle_bad_check,$(copy)))
