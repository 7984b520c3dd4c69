# Lichinga-SJM build

SHELL := /bin/bash
.SHELLFLAGS := -o pipefail -ec
.DELETE_ON_ERROR:

TOP := lichinga_sjm
THREADS ?= 4
PYTHON_EXE ?= python3
MAC_LANES ?= 1
SDC := constraints/lichinga_sjm.sdc
SIGNOFF_CONFIG := signoff/$(TOP).toml

BUILD := build
SYNTH_DIR := $(BUILD)/synth
PNR_DIR := $(BUILD)/pnr
EQ_DIR := $(BUILD)/eq
BENCH_DIR := $(BUILD)/bench

include tools/tools.mk

# Sources from design.json
design_list = $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))$(1)))')
RTL_FILES := $(call design_list,["files"])
BENCH_TOP := $(shell python3 -c 'import json; print(json.load(open("design.json"))["bench"]["top"])')
BENCH_FILES := $(call design_list,["bench"]["files"])
CELL_MODELS := tb/models/sg13g2_slgcp_1.v $(SRAM_MODEL) $(KIT_REF)/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v

.PHONY: all tool-check ci lint bench synth floorplan place equivalence equivalence-place early check-floorplan \
  cts route final gds views signoff lane-figures power-by-unit clean FORCE
all: place

# Content stamps
# A stamp holds a hash of the stage's input files and settings. It is rewritten only when
# the hash changes, so a stage is redone when the content of its inputs changes, not their dates.
define stamp
	@mkdir -p $(dir $@)
	@{ sha256sum $(filter-out FORCE,$^); echo '$(1)'; } | sha256sum > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "stamp: $@ changed"; fi
endef

# Installed tools
tool-check:
	@for tool in $(TOOLS); do command -v $$tool > /dev/null || { echo "tool-check: $$tool is not installed"; exit 1; }; done
	@echo "tool-check: $(TOOLS) found"

# Checks of every landing
CI_SIGNOFF_CHECKS ?= lock,design,bench,coverage,mutants
ci: lint mac-lanes-refused
	signoff run $(SIGNOFF_CONFIG) --only $(CI_SIGNOFF_CHECKS) --out $(BUILD)/signoff/ci
	$(MAKE) eco-src eco-lint
	signoff run $(ECO_SIGNOFF_CONFIG) --only $(CI_SIGNOFF_CHECKS) --out $(BUILD)/signoff/ci_eco
	$(MAKE) equivalence-place early check-floorplan check-floorplan-bad check-floorplan-order-bad
	$(MAKE) scan-shift scan-shift-broken xcheck xcheck-broken

# Elaboration refuses a number of MAC lanes that does not divide 64
mac-lanes-refused:
	@mkdir -p $(BUILD)
	@! verilator --lint-only -GMAC_LANES=3 --top-module $(TOP) -DFUNCTIONAL $(RTL_FILES) \
	  $(addprefix -v ,$(CELL_MODELS)) > $(BUILD)/mac_lanes_3.log 2>&1
	@grep -q 'MAC_LANES = 3 is not supported' $(BUILD)/mac_lanes_3.log
	@echo "mac-lanes-refused: elaboration refused MAC_LANES = 3, as it must"

# Lint
lint:
	@echo "lint: $(words $(RTL_FILES)) files"
	verilator --lint-only -Wno-LATCH --top-module $(TOP) -DFUNCTIONAL $(RTL_FILES) $(addprefix -v ,$(CELL_MODELS))
	$(call lint_rtl,$(TOP),$(RTL_FILES),$(CELL_MODELS))
	@echo "lint: clean"

# Bench, one run for each entry of design.json's plusargs
$(BENCH_DIR)/files.f: design.json
	@mkdir -p $(dir $@)
	@printf '%s\n' +define+FUNCTIONAL $(CELL_MODELS) $(RTL_FILES) $(BENCH_FILES) > $@

bench: $(BENCH_DIR)/files.f
	@python3 -c 'import json; print("\n".join(json.load(open("design.json"))["bench"]["plusargs"]))' > $(BENCH_DIR)/runs.txt
	@failed=0; \
	while read -r plusargs; do \
	  name=$$(echo "$$plusargs" | tr -d '+' | tr ' ' ','); \
	  echo "bench: run $$name"; \
	  if ! $(call simulate,$(BENCH_DIR)/files.f,$(BENCH_TOP),$$plusargs,$(BENCH_DIR)/$$name.log) \
	     || ! grep -q '^BENCH PASS' $(BENCH_DIR)/$$name.log || grep -q 'BENCH FAIL' $(BENCH_DIR)/$$name.log; then \
	    echo "bench: run $$name failed, see $(BENCH_DIR)/$$name.log"; failed=1; \
	  fi; \
	done < $(BENCH_DIR)/runs.txt; \
	exit $$failed

# Synthesis
SYNTH_NETLIST := $(SYNTH_DIR)/$(TOP).v

$(SYNTH_DIR)/inputs.stamp: $(RTL_FILES) $(SDC) /opt/signoff/sdc.tcl tools/synth.tcl tools/tools.mk \
    $(SLOW_LIB) $(SRAM_SLOW_LIB) $(PLATFORM_DIR)/lef/sg13g2_tech.lef $(PLATFORM_DIR)/lef/sg13g2_stdcell.lef FORCE
	$(call stamp,MAC_LANES=$(MAC_LANES) $(TOOL_VERSIONS))

$(SYNTH_NETLIST): $(SYNTH_DIR)/inputs.stamp
	@echo "synth: MAC_LANES=$(MAC_LANES), $(THREADS) threads"
	@rm -f $@
	$(call synthesize,$(SYNTH_DIR),$(SYNTH_DIR)/synth.log)
	@test -s $@

synth: $(SYNTH_NETLIST)
	@cat $(SYNTH_DIR)/units.rpt

# Equivalence of the synthesized netlist with the RTL
equivalence: $(SYNTH_NETLIST)
	$(call prove_equal,synth,$(SYNTH_NETLIST),$(SYNTH_DIR)/stages,)

# Comparison with release 1.0
# The release's RTL is taken from git into the build folder at every run, so no copy of it
# is kept in the repository. Both checks must also fail on a copy of the RTL whose scan_out[0] is 1.
RELEASE_COMMIT := 9f4384c
RELEASE_COMPARE := tests/release_compare/release_compare.py
RELEASE_DIR := $(BUILD)/release_compare
RELEASE_RTL := $(RELEASE_DIR)/v1.0
RELEASE_BROKEN := $(RELEASE_DIR)/broken
RELEASE_RUNS := $(shell python3 $(RELEASE_COMPARE) runs)
RELEASE_BAD_RUN := test-registers
RELEASE_JOBS ?= 8
RELEASE_PROOF_SECONDS ?= 1200
release_files = $$(python3 -c 'import json; print(" ".join(json.load(open("$(RELEASE_RTL)/design.json"))["files"]))')

.PHONY: release-compare release-compare-sim release-compare-sim-bad release-compare-formal release-compare-formal-bad \
  release-rtl release-broken

# The proof of the whole design from reset did not decide within its budget (run R09), so
# the comparison proves unit by unit and keeps release-compare-formal as a target of its own.
release-compare: release-compare-units release-compare-sim

release-rtl:
	python3 $(RELEASE_COMPARE) extract $(RELEASE_COMMIT) $(RELEASE_RTL)

release-broken:
	rm -rf $(RELEASE_BROKEN)
	python3 $(RELEASE_COMPARE) broken $(RELEASE_BROKEN)

# Proof that the synthesized netlist equals both the current RTL and the release's
# The proof cannot follow the SRAM read-data registers once their clock waits for
# the delayed read strobe, since the macros are black boxes whose outputs it does
# not know. It is therefore made on a copy of the RTL whose read gates stay open,
# and that one change is shown by the side-by-side bench runs alone.
RELEASE_FORMAL := $(RELEASE_DIR)/formal
RELEASE_OPEN_GATE := .enable      (read_strobe | ~rst_n),
release-compare-formal: release-rtl
	rm -rf $(RELEASE_FORMAL)
	python3 $(RELEASE_COMPARE) broken $(RELEASE_FORMAL) \
	  '$(RELEASE_OPEN_GATE)' '.enable      (1'"'"'b1),' --file rtl/sjm_sram_256x32.sv
	$(MAKE) --no-print-directory SYNTH_DIR=$(RELEASE_FORMAL)/synth RTL_FILES="$(addprefix $(RELEASE_FORMAL)/,$(RTL_FILES))" \
	  $(RELEASE_FORMAL)/synth/$(TOP).v
	$(MAKE) --no-print-directory SYNTH_DIR=$(RELEASE_FORMAL)/synth RTL_FILES="$(addprefix $(RELEASE_FORMAL)/,$(RTL_FILES))" \
	  EQ_DIR=$(RELEASE_FORMAL)/eq equivalence
	$(call prove_equal_release,release,$(RELEASE_FORMAL)/synth/$(TOP).v,$(RELEASE_FORMAL)/synth/stages,$(RELEASE_RTL),$(release_files))
	@echo "release-compare-formal: the current RTL, with the SRAM read gates open, is proved equal to release 1.0 from reset"

# The proof must find the difference of the broken copy, and not merely fail to decide
release-compare-formal-bad: release-rtl release-broken
	$(MAKE) --no-print-directory SYNTH_DIR=$(RELEASE_BROKEN)/synth RTL_FILES="$(addprefix $(RELEASE_BROKEN)/,$(RTL_FILES))" \
	  $(RELEASE_BROKEN)/synth/$(TOP).v
	status=0; \
	  $(call prove_equal_release,release-bad,$(RELEASE_BROKEN)/synth/$(TOP).v,$(RELEASE_BROKEN)/synth/stages,$(RELEASE_RTL),$(release_files)) \
	  > $(RELEASE_DIR)/formal_bad.log || status=$$?; \
	  cat $(RELEASE_DIR)/formal_bad.log; \
	  if [ $$status -ne 1 ]; then echo "release-compare-formal-bad: exit $$status, where a difference gives 1"; exit 1; fi
	@echo "release-compare-formal-bad: the proof found the difference of the broken copy, as it must"

# Bench runs on the wrapper, which runs the current RTL beside the release and compares every output
$(RELEASE_DIR)/%.log: FORCE
	@echo "release-compare: run $(notdir $*) in $(dir $@)"
	@status=0; \
	  $(call simulate,$(dir $@)files.f,$(BENCH_TOP),$$(python3 $(RELEASE_COMPARE) plusargs $(notdir $*)),$@.out) \
	  > /dev/null || status=$$?; \
	  { cat $@.out; echo "simulator exit $$status"; } > $@; rm -f $@.out; \
	  echo "release-compare: run $(notdir $*) ended, $$(grep -m1 '^RELEASE COMPARE' $@ || echo 'no comparison summary')"

release-compare-sim: release-rtl
	python3 $(RELEASE_COMPARE) wrapper --release $(RELEASE_RTL) --out $(RELEASE_DIR)/sim $(CELL_MODELS)
	rm -f $(RELEASE_DIR)/sim/*.log
	$(MAKE) --no-print-directory -k -j $(RELEASE_JOBS) THREADS=1 $(addprefix $(RELEASE_DIR)/sim/,$(addsuffix .log,$(RELEASE_RUNS)))
	python3 $(RELEASE_COMPARE) summary $(RELEASE_DIR)/sim $(RELEASE_RUNS) | tee $(RELEASE_DIR)/sim/summary.txt

release-compare-sim-bad: release-rtl release-broken
	python3 $(RELEASE_COMPARE) wrapper --current $(RELEASE_BROKEN) --current-note "a broken copy of " \
	  --release $(RELEASE_RTL) --out $(RELEASE_DIR)/sim_bad $(CELL_MODELS)
	$(MAKE) --no-print-directory $(RELEASE_DIR)/sim_bad/$(RELEASE_BAD_RUN).log
	@if python3 $(RELEASE_COMPARE) summary $(RELEASE_DIR)/sim_bad $(RELEASE_BAD_RUN); then \
	  echo "release-compare-sim-bad: the comparison passed on the broken copy"; exit 1; \
	fi
	@grep -m3 'release compare: .* scan_out is 0001, release 1.0 gives 0000' $(RELEASE_DIR)/sim_bad/$(RELEASE_BAD_RUN).log
	@echo "release-compare-sim-bad: the comparison failed on scan_out, as it must"

# Proofs unit by unit
# Each changed module is synthesized alone and proved equal to its own RTL, and then from its
# resets to a renamed copy of the release's module with the current ports. An undecided unit is
# named at the end and left to the bench runs side by side, while a difference or a proof that
# cannot run fails.
# The units are taken from the copy whose SRAM read gates stay open, because against a black box
# that may change its outputs in any cycle the gated read-data register is a real difference.
# The read gate is therefore always named at the end as shown by simulation alone.
RELEASE_UNITS ?= sjm_async_fifo sjm_cfg_bridge sjm_control sjm_capture sjm_spectrum sjm_fit_lane sjm_sram_256x32
RELEASE_UNIT_OUT ?= $(RELEASE_DIR)/units
RELEASE_UNIT_OPEN := $(RELEASE_DIR)/units_open_gates
RELEASE_UNIT_RTL ?= $(RELEASE_UNIT_OPEN)
RELEASE_UNIT_NOTE ?= the SRAM read gate of sjm_sram_256x32
RELEASE_UNIT_SECONDS ?= 240
RELEASE_UNIT_JOBS ?= 7
RELEASE_UNIT_BROKEN := $(RELEASE_DIR)/broken_unit
RELEASE_UNIT_BAD := sjm_fit_lane

# Clocks, resets and parameters of each unit, as the top connects and sets them
unit_clocks = $(or $(UNIT_CLOCKS_$(1)),clk)
unit_resets = $(or $(UNIT_RESETS_$(1)),rst_n)
unit_parameters = $(UNIT_PARAMETERS_$(1))
UNIT_CLOCKS_sjm_async_fifo := write_clk read_clk
UNIT_RESETS_sjm_async_fifo := write_rst_n read_rst_n
UNIT_PARAMETERS_sjm_async_fifo := WIDTH=33 ADDRESS_BITS=3
UNIT_CLOCKS_sjm_cfg_bridge := cfg_clk clk
UNIT_RESETS_sjm_cfg_bridge := cfg_rst_n core_rst_n
UNIT_RESETS_sjm_control := core_rst_n
UNIT_PARAMETERS_sjm_control := MAC_LANES=$(MAC_LANES)
UNIT_RESETS_sjm_spectrum := core_rst_n
UNIT_PARAMETERS_sjm_spectrum := MAC_LANES=$(MAC_LANES)

.PHONY: release-compare-units release-compare-units-bad

$(RELEASE_UNIT_OUT)/%.status: EQ_DIR = $(RELEASE_UNIT_OUT)/$*
$(RELEASE_UNIT_OUT)/%.status: FORCE
	@rm -rf $(EQ_DIR) $@ $@.new
	@mkdir -p $(EQ_DIR)
	@python3 $(RELEASE_COMPARE) unit-wrapper $* --release $(RELEASE_RTL) --out $(EQ_DIR)/release_$*.sv

# Synthesize the unit alone
	@echo "release-compare-units: $* synthesis"
	@begin=$$(date +%s); status=0; \
	  $(call synthesize_unit,$*,$(EQ_DIR)/synth,$(call unit_parameters,$*),$(addprefix $(RELEASE_UNIT_RTL)/,$(RTL_FILES)),$(EQ_DIR)/synth.log) \
	    || status=$$?; \
	  test -s $(EQ_DIR)/synth/$*.v || status=5; \
	  echo "synthesis $$status $$(( $$(date +%s) - begin ))" >> $@.new

# Prove the netlist equal to the unit's own RTL, then to the release's from reset
	@begin=$$(date +%s); status=0; \
	  if grep -q '^synthesis 0 ' $@.new; then \
	    echo "release-compare-units: $* netlist against its RTL"; \
	    $(call prove_equal_unit,rtl,$(EQ_DIR)/synth/$*.v,$(EQ_DIR)/synth/stages,$*,$*,$(RELEASE_UNIT_RTL),$(RTL_FILES),$(call unit_parameters,$*),$(call unit_clocks,$*),) \
	      || status=$$?; \
	    echo "rtl $$status $$(( $$(date +%s) - begin ))" >> $@.new; \
	    begin=$$(date +%s); status=0; \
	    echo "release-compare-units: $* netlist against release 1.0"; \
	    $(call prove_equal_unit,release,$(EQ_DIR)/synth/$*.v,$(EQ_DIR)/synth/stages,$*,release_$*,$(RELEASE_RTL),$(release_files) $(abspath $(EQ_DIR))/release_$*.sv,$(call unit_parameters,$*),$(call unit_clocks,$*),$(call unit_resets,$*)) \
	      || status=$$?; \
	    echo "release $$status $$(( $$(date +%s) - begin ))" >> $@.new; \
	  fi
	@mv $@.new $@
	@echo "release-compare-units: $* done, $$(tr '\n' ' ' < $@)"

release-compare-units: release-rtl
	rm -rf $(RELEASE_UNIT_OPEN)
	python3 $(RELEASE_COMPARE) broken $(RELEASE_UNIT_OPEN) \
	  '$(RELEASE_OPEN_GATE)' '.enable      (1'"'"'b1),' --file rtl/sjm_sram_256x32.sv
	@rm -f $(RELEASE_UNIT_OUT)/*.status
	$(MAKE) --no-print-directory -k -j $(RELEASE_UNIT_JOBS) THREADS=1 $(addprefix $(RELEASE_UNIT_OUT)/,$(addsuffix .status,$(RELEASE_UNITS)))
	python3 $(RELEASE_COMPARE) unit-summary $(RELEASE_UNIT_OUT) $(RELEASE_UNITS) --left '$(RELEASE_UNIT_NOTE)' \
	  | tee $(RELEASE_UNIT_OUT)/summary.txt

# The proof of a unit must find the difference of a broken copy, and the target must fail on it
release-compare-units-bad: release-rtl
	rm -rf $(RELEASE_UNIT_BROKEN)
	python3 $(RELEASE_COMPARE) broken $(RELEASE_UNIT_BROKEN) \
	  'snapshot_out <= snapshot_load ? iq : snapshot_in;' 'snapshot_out <= snapshot_load ? iq : ~snapshot_in;' \
	  --file rtl/$(RELEASE_UNIT_BAD).sv
	@status=0; \
	  $(MAKE) --no-print-directory RELEASE_UNITS=$(RELEASE_UNIT_BAD) RELEASE_UNIT_RTL=$(RELEASE_UNIT_BROKEN) \
	    RELEASE_UNIT_OUT=$(RELEASE_UNIT_BROKEN)/units RELEASE_UNIT_NOTE= release-compare-units || status=$$?; \
	  if [ $$status -eq 0 ]; then echo "release-compare-units-bad: the target passed on a broken $(RELEASE_UNIT_BAD)"; exit 1; fi
	@grep -q '^release 1 ' $(RELEASE_UNIT_BROKEN)/units/$(RELEASE_UNIT_BAD).status \
	  || { echo "release-compare-units-bad: the proof of $(RELEASE_UNIT_BAD) did not end in a difference"; exit 1; }
	@echo "release-compare-units-bad: the proof found the difference of the broken $(RELEASE_UNIT_BAD), as it must"

# Layout stages, each a script of flow/ run by the layout tool
layout_env = PNR_DIR=$(PNR_DIR) NETLIST=$(SYNTH_NETLIST) SDC_FILE=$(SDC)

$(PNR_DIR)/floorplan.stamp: $(SYNTH_NETLIST) $(SDC) flow/settings.tcl flow/setup.tcl flow/wire_rc.tcl flow/floorplan.tcl \
    flow/pins.tcl flow/scan_swap.tcl flow/pdn.tcl FORCE
	$(call stamp,$(TOOL_VERSIONS))

$(PNR_DIR)/1_floorplan.odb: $(PNR_DIR)/floorplan.stamp
	@echo "floorplan: $(SYNTH_NETLIST)"
	@rm -f $@
	$(layout_env) $(call layout,flow/floorplan.tcl,$(PNR_DIR)/1_floorplan.log)
	@test -s $@

floorplan: $(PNR_DIR)/1_floorplan.odb

$(PNR_DIR)/place.stamp: $(PNR_DIR)/1_floorplan.odb $(SDC) flow/settings.tcl flow/setup.tcl flow/wire_rc.tcl flow/place.tcl \
    flow/scan_stitch.tcl flow/scan_trace.tcl FORCE
	$(call stamp,$(TOOL_VERSIONS))

$(PNR_DIR)/2_place.odb: $(PNR_DIR)/place.stamp
	@echo "place: $(PNR_DIR)/1_floorplan.odb"
	@rm -f $@ $(PNR_DIR)/2_place.def
	$(layout_env) $(call layout,flow/place.tcl,$(PNR_DIR)/2_place.log)
	@test -s $@ && test -s $(PNR_DIR)/2_place.def

place: $(PNR_DIR)/2_place.odb

# Equivalence of the placed netlist, with its scan chains, with the RTL
$(PNR_DIR)/2_place.v: $(PNR_DIR)/2_place.odb
	$(call export_netlist,$<,$@)

equivalence-place: $(PNR_DIR)/2_place.v
	$(call prove_equal,place,$<,$(SYNTH_DIR)/stages,scan_out)

# Constraints and taps of the placed design
early: $(PNR_DIR)/2_place.odb
	signoff run $(SIGNOFF_CONFIG) --early $(PNR_DIR)/2_place.def

# Floorplan and scan targets of the placed design
check-floorplan: $(PNR_DIR)/2_place.odb
	PNR_DIR=$(PNR_DIR) openroad -no_splash -exit scripts/check_floorplan.tcl

# Clock insertion delay and skew at the port registers of the routed design
check-port-clocks: $(PNR_DIR)/6_final.def
	PNR_DIR=$(PNR_DIR) SDC_FILE=$(SDC) openroad -threads $(THREADS) -no_splash -exit scripts/check_port_clocks.tcl \
	  | tee $(BUILD)/port_clocks.log
	grep -q '^PORT CLOCKS PASS' $(BUILD)/port_clocks.log

# The port clock check fails on a skew limit that no tree meets
check-port-clocks-bad: $(PNR_DIR)/6_final.def
	PNR_DIR=$(PNR_DIR) SDC_FILE=$(SDC) PORT_SKEW_LIMIT=0.001 openroad -threads $(THREADS) -no_splash -exit \
	  scripts/check_port_clocks.tcl > $(BUILD)/port_clocks_bad.log 2>&1 || true
	grep -q '^PORT CLOCKS FAIL' $(BUILD)/port_clocks_bad.log
	@echo "check-port-clocks-bad: the check failed on a 1 ps limit, as it must"

# Checks fail on a pin on the south edge
check-floorplan-bad:
	@mkdir -p $(BUILD)
	! PNR_DIR=$(PNR_DIR) CHECK_DEF=tests/cases/south_pin.def CHECK_START_DEF=tests/cases/south_pin.def \
	  openroad -no_splash -exit scripts/check_floorplan.tcl > $(BUILD)/check_south_pin.log 2>&1
	grep -q 'FAIL pin sides: sample_out\[0\] on the south edge' $(BUILD)/check_south_pin.log
	@echo "check-floorplan-bad: the check failed on the south pin, as it must"

# Layout pictures: the placed design, and the small one of the README
picture: $(PNR_DIR)/2_place.odb
	QT_QPA_PLATFORM=offscreen PNR_DIR=$(PNR_DIR) openroad -no_splash -exit flow/picture.tcl

readme-picture: $(PNR_DIR)/6_final.def
	QT_QPA_PLATFORM=offscreen PNR_DIR=$(PNR_DIR) PICTURE_DEF=$< PICTURE_FILE=doc/images/layout.png \
	  PICTURE_WIDTH=480 PICTURE_BRIEF=1 openroad -no_splash -exit flow/picture.tcl

# Clock tree and timing repair
$(PNR_DIR)/cts.stamp: $(PNR_DIR)/2_place.odb $(SDC) flow/settings.tcl flow/setup.tcl flow/wire_rc.tcl flow/cts.tcl FORCE
	$(call stamp,$(TOOL_VERSIONS))

$(PNR_DIR)/3_cts.odb: $(PNR_DIR)/cts.stamp
	@echo "cts: $(PNR_DIR)/2_place.odb"
	@rm -f $@
	$(layout_env) $(call layout,flow/cts.tcl,$(PNR_DIR)/3_cts.log)
	@test -s $@

cts: $(PNR_DIR)/3_cts.odb

# Routing
$(PNR_DIR)/route.stamp: $(PNR_DIR)/3_cts.odb $(SDC) flow/settings.tcl flow/setup.tcl flow/wire_rc.tcl flow/route.tcl FORCE
	$(call stamp,$(TOOL_VERSIONS))

$(PNR_DIR)/4_route.odb: $(PNR_DIR)/route.stamp
	@echo "route: $(PNR_DIR)/3_cts.odb"
	@rm -f $@
	$(layout_env) $(call layout,flow/route.tcl,$(PNR_DIR)/4_route.log)
	@test -s $@

route: $(PNR_DIR)/4_route.odb

# Engineering change on the routed database
# The stage repairs only what misses its margins on extracted wires, and
# passes the routed database on unchanged when nothing does. The margins
# may come from the environment, so they join the stamp.
.PHONY: eco

$(PNR_DIR)/eco.stamp: $(PNR_DIR)/4_route.odb $(SDC) /opt/signoff/sdc.tcl flow/settings.tcl flow/setup.tcl flow/wire_rc.tcl flow/extract.tcl flow/eco.tcl FORCE
	$(call stamp,$(TOOL_VERSIONS) ECO_SETUP_MARGIN=$(ECO_SETUP_MARGIN) ECO_HOLD_MARGIN=$(ECO_HOLD_MARGIN))

$(PNR_DIR)/5_eco.odb: $(PNR_DIR)/eco.stamp
	@echo "eco: $(PNR_DIR)/4_route.odb"
	@rm -f $@ $(PNR_DIR)/5_eco.rpt
	$(layout_env) $(call layout,flow/eco.tcl,$(PNR_DIR)/5_eco.log)
	@test -s $@ && test -s $(PNR_DIR)/5_eco.rpt

eco: $(PNR_DIR)/5_eco.odb

# Final database and GDS
$(PNR_DIR)/6_final.def: $(PNR_DIR)/5_eco.odb flow/finish.tcl
	@echo "final: $(PNR_DIR)/5_eco.odb"
	@rm -f $@
	$(layout_env) $(call layout,flow/finish.tcl,$(PNR_DIR)/6_final.log)
	@test -s $@

$(PNR_DIR)/6_final.gds: $(PNR_DIR)/6_final.def scripts/gds_merge.py
	@echo "gds: $<"
	$(PYTHON_EXE) scripts/gds_merge.py $< $@

final: $(PNR_DIR)/6_final.def
gds: $(PNR_DIR)/6_final.gds

# Hand-off views, each timing view in a session of its own
VIEW_DIR := $(BUILD)/views
VIEW_MODES := func shift
VIEW_CORNERS := slow fast
VIEW_LIBS := $(foreach mode,$(VIEW_MODES),$(foreach corner,$(VIEW_CORNERS),$(VIEW_DIR)/$(TOP)_$(mode)_$(corner).lib))
VIEW_SDCS := $(foreach mode,$(VIEW_MODES),$(VIEW_DIR)/$(TOP)_$(mode).sdc)
VIEW_SPEFS := $(foreach corner,slow typ fast,$(VIEW_DIR)/$(TOP)_$(corner).spef)
VIEW_INPUTS := $(PNR_DIR)/6_final.def flow/views.tcl flow/extract.tcl flow/settings.tcl
view_env = PNR_DIR=$(PNR_DIR) VIEW_DIR=$(VIEW_DIR)

.PHONY: views top-timing top-timing-bad pin-order check-floorplan-order-bad

# Parasitics of every extraction corner, the abstract and the netlist
$(VIEW_DIR)/$(TOP).lef $(VIEW_DIR)/$(TOP).v $(VIEW_SPEFS) &: $(VIEW_INPUTS)
	@mkdir -p $(VIEW_DIR)
	@echo "views: parasitics, abstract and netlist of $(PNR_DIR)/6_final.def"
	$(view_env) EXTRACT_DEF=$(PNR_DIR)/6_final.def EXTRACT_SPEF=$(VIEW_DIR)/$(TOP)_nominal.spef \
	  openroad -threads $(THREADS) -no_splash -exit flow/extract.tcl > $(VIEW_DIR)/extract.log 2>&1
	$(view_env) VIEW_STEP=layout $(call layout,flow/views.tcl,$(VIEW_DIR)/layout.log)
	@test -s $(VIEW_DIR)/$(TOP).lef && test -s $(VIEW_DIR)/$(TOP).v

# Liberty of one mode at one corner, named TOP_MODE_CORNER.lib
$(VIEW_DIR)/$(TOP)_%.lib: $(VIEW_SPEFS) $(VIEW_INPUTS) $(SDC)
	@echo "views: Liberty of mode $(word 1,$(subst _, ,$*)) at the $(word 2,$(subst _, ,$*)) corner"
	@rm -f $@
	$(view_env) VIEW_STEP=timing SJM_MODE=$(word 1,$(subst _, ,$*)) VIEW_CORNER=$(word 2,$(subst _, ,$*)) \
	  SJM_VIEW=1 SDC_FILE=$(SDC) $(call layout,flow/views.tcl,$(VIEW_DIR)/$*.log)
	@test -s $@

# Constraints of one mode, written by its slow-corner session
$(VIEW_DIR)/$(TOP)_%.sdc: $(VIEW_DIR)/$(TOP)_%_slow.lib
	@test -s $@

$(VIEW_DIR)/$(TOP).gds: $(PNR_DIR)/6_final.gds
	@mkdir -p $(VIEW_DIR)
	cp $< $@

views: $(VIEW_LIBS) $(VIEW_SDCS) $(VIEW_DIR)/$(TOP).lef $(VIEW_DIR)/$(TOP).v $(VIEW_SPEFS) $(VIEW_DIR)/$(TOP).gds
	@ls -l $(VIEW_DIR)

# Functional views timed in an empty top, at both corners in one session
TOP_TIMING_DIR := $(BUILD)/top_timing
TOP_TIMING_VIEWS := $(VIEW_DIR)/$(TOP).lef $(VIEW_DIR)/$(TOP)_func_slow.lib $(VIEW_DIR)/$(TOP)_func_fast.lib
top_timing_env = PNR_DIR=$(PNR_DIR) TOP_NETLIST=tests/top/sjm_empty_top.v

top-timing: $(TOP_TIMING_VIEWS) scripts/top_timing.tcl tests/top/sjm_empty_top.v
	@mkdir -p $(TOP_TIMING_DIR)
	$(top_timing_env) TOP_VIEW_DIR=$(VIEW_DIR) $(call layout,scripts/top_timing.tcl,$(TOP_TIMING_DIR)/top_timing.log)
	@grep -q '^TOP TIMING PASS' $(TOP_TIMING_DIR)/top_timing.log

# The same timing must fail on a slow view without the setup arc of sample_in[0]
top-timing-bad: $(TOP_TIMING_VIEWS) scripts/top_timing.tcl tests/top/sjm_empty_top.v tests/top/drop_arc.py
	@rm -rf $(TOP_TIMING_DIR)/bad
	@mkdir -p $(TOP_TIMING_DIR)/bad
	cp $(VIEW_DIR)/$(TOP).lef $(VIEW_DIR)/$(TOP)_func_fast.lib $(TOP_TIMING_DIR)/bad/
	python3 tests/top/drop_arc.py $(VIEW_DIR)/$(TOP)_func_slow.lib $(TOP_TIMING_DIR)/bad/$(TOP)_func_slow.lib \
	  'sample_in[0]' setup_rising
	@if $(top_timing_env) TOP_VIEW_DIR=$(TOP_TIMING_DIR)/bad \
	    $(call layout,scripts/top_timing.tcl,$(TOP_TIMING_DIR)/bad/top_timing.log) > /dev/null; then \
	  echo "top-timing-bad: the timing passed without the setup arc of sample_in[0]"; exit 1; \
	fi
	@grep -q '^FAIL slow: sample_in\[0\] has no setup check against clk' $(TOP_TIMING_DIR)/bad/top_timing.log
	@grep -q '^TOP TIMING FAIL' $(TOP_TIMING_DIR)/bad/top_timing.log
	@echo "top-timing-bad: the timing failed on the missing arc, as it must"

# Pin order of the final layout, kept in doc/pin_order.csv
pin-order: $(PNR_DIR)/6_final.def scripts/pin_order.py
	@mkdir -p $(BUILD)
	python3 scripts/pin_order.py $< $(BUILD)/pin_order.csv --rst $(BUILD)/pin_order.rst
	cmp $(BUILD)/pin_order.csv doc/pin_order.csv || \
	  { echo "pin-order: doc/pin_order.csv is out of date; copy $(BUILD)/pin_order.csv over it"; exit 1; }

# The floorplan check fails on an east edge that starts with phase 1
check-floorplan-order-bad:
	@mkdir -p $(BUILD)
	! PNR_DIR=$(PNR_DIR) CHECK_DEF=tests/cases/east_pin_order.def CHECK_START_DEF=tests/cases/east_pin_order.def \
	  openroad -no_splash -exit scripts/check_floorplan.tcl > $(BUILD)/check_east_pin_order.log 2>&1
	grep -q 'FAIL pin order: .*phase 0 of sample_out is not at the south end of the east edge' $(BUILD)/check_east_pin_order.log
	grep -q 'FAIL pin order: .*the east edge orders the sample bits unlike the west edge' $(BUILD)/check_east_pin_order.log
	@echo "check-floorplan-order-bad: the check failed on phase 1 at the south end of the east edge, as it must"

# Whole sign-off: the layout to GDS, the views, the sign-off command and the project's own checks
# SIGNOFF_FLAGS passes --record or --release to the sign-off command, and SIGNOFF_JOBS
# its parallel jobs, which leave the layout's own thread count alone.
SIGNOFF_FLAGS ?=
SIGNOFF_JOBS ?= $(THREADS)
SIGNOFF_OUT := $(BUILD)/signoff/$(TOP)
# Own checks of the release 1.1 layout, which make signoff ran before release 1.2
OWN_CHECKS := check-floorplan check-floorplan-bad check-floorplan-order-bad check-port-clocks check-port-clocks-bad \
  scan-shift scan-shift-final scan-shift-broken xcheck xcheck-netlist xcheck-final xcheck-broken top-timing top-timing-bad \
  lane-figures power-by-unit clock-tree-report stage-cells release-compare release-compare-units-bad \
  release-compare-sim-bad

signoff: gds views eco-diff eco-views
	status=0; \
	signoff run $(SIGNOFF_CONFIG) -j $(SIGNOFF_JOBS) $(SIGNOFF_FLAGS) || status=1; \
	signoff run $(ECO_SIGNOFF_CONFIG) -j $(SIGNOFF_JOBS) $(SIGNOFF_FLAGS) || status=1; \
	$(MAKE) -k $(ECO_OWN_CHECKS) $(ECO_COMPARE_CHECKS) || status=1; \
	exit $$status

# Clock trees of the final layout: buffers, levels, fanout, insertion delay and wire
.PHONY: clock-tree-report stage-cells
clock-tree-report: $(PNR_DIR)/6_final.def scripts/clock_tree_report.tcl
	PNR_DIR=$(PNR_DIR) SDC_FILE=$(SDC) TREE_DEF=$< TREE_REPORT=$(BUILD)/clock_tree.rpt \
	  openroad -threads $(THREADS) -no_splash -exit scripts/clock_tree_report.tcl > $(BUILD)/clock_tree.log 2>&1
	cat $(BUILD)/clock_tree.rpt

# Cells that each layout stage added, by role
stage-cells: $(PNR_DIR)/6_final.def scripts/stage_cells.py
	python3 scripts/stage_cells.py $(PNR_DIR) | tee $(BUILD)/stage_cells.txt

# Latency of every lane and dropped residuals, on the RTL and the final netlist of the sign-off run
lane-figures:
	tests/bench/lane_figures_check.sh $(SIGNOFF_OUT)/bench/run.test=workload.log \
	  $(SIGNOFF_OUT)/gatesim/final/run.test=workload.seed1.log
	python3 scripts/lane_figures.py $(SIGNOFF_OUT)/bench/run.test=workload.log \
	  $(SIGNOFF_OUT)/gatesim/final/run.test=workload.seed1.log | tee $(BUILD)/lane_figures.rst

# Power of the sign-off run by unit, with the clock-gated share of flip-flops
power-by-unit: $(PNR_DIR)/6_final.def
	python3 scripts/power_by_unit.py $(SIGNOFF_OUT)/power/instances.tsv $< | tee $(BUILD)/power_by_unit.txt

# Feed points of the IR-drop analysis, which follow the routed supply straps
power-sources: $(PNR_DIR)/6_final.def
	python3 scripts/power_sources.py $< $(BUILD)/power_sources.toml
	cmp $(BUILD)/power_sources.toml signoff/power_sources.toml || \
	  { echo "power-sources: signoff/power_sources.toml is out of date; copy $(BUILD)/power_sources.toml over it"; exit 1; }

clean:
	rm -rf $(SYNTH_DIR) $(PNR_DIR) $(EQ_DIR) $(BENCH_DIR) $(RELEASE_DIR)

# Scan shift through every chain of the placed netlist
SCAN_DIR := $(BUILD)/scan
SCAN_NETLIST := $(PNR_DIR)/2_place.v
SCAN_CHAINS := $(PNR_DIR)/scan_chains.txt
BROKEN_CHAIN := 7
NETLIST_MODELS := $(KIT_REF)/sg13g2_stdcell/verilog/sg13g2_udp.v $(KIT_REF)/sg13g2_stdcell/verilog/sg13g2_stdcell.v \
  $(SRAM_MODEL) $(KIT_REF)/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v

.PHONY: scan-shift scan-shift-broken

$(PNR_DIR)/scan_chains.txt: $(PNR_DIR)/2_place.odb
	@test -s $@

scan-shift: $(SCAN_NETLIST) $(SCAN_CHAINS)
	@mkdir -p $(SCAN_DIR)
	@printf '%s\n' +define+FUNCTIONAL $(NETLIST_MODELS) $(SCAN_NETLIST) tests/scan/scan_shift_tb.sv > $(SCAN_DIR)/files.f
	@echo "scan-shift: $(SCAN_NETLIST), chains of $(SCAN_CHAINS)"
	$(call simulate_netlist,$(SCAN_DIR)/files.f,scan_shift_tb,+chains=$(SCAN_CHAINS),$(SCAN_DIR)/scan_shift.log)
	@grep -q '^SCAN PASS' $(SCAN_DIR)/scan_shift.log

# The same check must fail on a chain that lost a flop
scan-shift-broken: $(SCAN_NETLIST) $(SCAN_CHAINS)
	@mkdir -p $(SCAN_DIR)/broken
	tclsh tests/scan/break_chain.tcl $(SCAN_NETLIST) $(SCAN_CHAINS) $(BROKEN_CHAIN) $(SCAN_DIR)/broken/netlist.v
	@printf '%s\n' +define+FUNCTIONAL $(NETLIST_MODELS) $(SCAN_DIR)/broken/netlist.v tests/scan/scan_shift_tb.sv \
	  > $(SCAN_DIR)/broken/files.f
	@if $(call simulate_netlist,$(SCAN_DIR)/broken/files.f,scan_shift_tb,+chains=$(SCAN_CHAINS),$(SCAN_DIR)/broken/scan_shift.log); then \
	  echo "scan-shift-broken: the check passed on a broken chain"; exit 1; \
	fi
	@grep -q '^scan: chain $(BROKEN_CHAIN) on .*FAIL' $(SCAN_DIR)/broken/scan_shift.log
	@grep -q 'SCAN FAIL: 1 of 16 chains' $(SCAN_DIR)/broken/scan_shift.log
	@echo "scan-shift-broken: the check failed on chain $(BROKEN_CHAIN) alone, as it must"

# Control outputs known after reset, from unknown inputs
XCHECK_DIR := $(BUILD)/xcheck
XCHECK_NETLIST := $(SYNTH_NETLIST)
XCHECK_PATCH := tests/xcheck/skew_valid_no_reset.patch

.PHONY: xcheck xcheck-netlist xcheck-broken

xcheck:
	@mkdir -p $(XCHECK_DIR)
	@printf '%s\n' +define+FUNCTIONAL $(CELL_MODELS) $(RTL_FILES) tests/xcheck/xcheck_tb.sv > $(XCHECK_DIR)/rtl.f
	@echo "xcheck: RTL"
	$(call simulate,$(XCHECK_DIR)/rtl.f,xcheck_tb,,$(XCHECK_DIR)/rtl.log)
	@grep -q '^XCHECK PASS' $(XCHECK_DIR)/rtl.log

xcheck-netlist: $(XCHECK_NETLIST)
	@mkdir -p $(XCHECK_DIR)
	@printf '%s\n' +define+FUNCTIONAL $(NETLIST_MODELS) $(XCHECK_NETLIST) tests/xcheck/xcheck_tb.sv > $(XCHECK_DIR)/netlist.f
	@echo "xcheck-netlist: $(XCHECK_NETLIST)"
	$(call simulate_netlist,$(XCHECK_DIR)/netlist.f,xcheck_tb,,$(XCHECK_DIR)/netlist.log)
	@grep -q '^XCHECK PASS' $(XCHECK_DIR)/netlist.log

# Scan shift and the reset check on the final netlist of the views
# scan_out carries the last flip-flop of each stitched chain, so the reset
# check reports it there without judging it.
FINAL_NETLIST := $(VIEW_DIR)/$(TOP).v

.PHONY: scan-shift-final xcheck-final

scan-shift-final: $(FINAL_NETLIST) $(SCAN_CHAINS)
	$(MAKE) scan-shift SCAN_NETLIST=$(FINAL_NETLIST) SCAN_DIR=$(BUILD)/scan_final

xcheck-final: $(FINAL_NETLIST)
	@mkdir -p $(XCHECK_DIR)
	@printf '%s\n' +define+FUNCTIONAL $(NETLIST_MODELS) $(FINAL_NETLIST) tests/xcheck/xcheck_tb.sv > $(XCHECK_DIR)/final.f
	@echo "xcheck-final: $(FINAL_NETLIST)"
	$(call simulate_netlist,$(XCHECK_DIR)/final.f,xcheck_tb,+scan_stitched,$(XCHECK_DIR)/final.log)
	@grep -q '^XCHECK PASS' $(XCHECK_DIR)/final.log

# The same check must fail on a copy of the RTL whose skew_valid has no reset
xcheck-broken:
	@rm -rf $(XCHECK_DIR)/broken
	@mkdir -p $(XCHECK_DIR)/broken
	cp --parents $(RTL_FILES) $(XCHECK_DIR)/broken/
	patch -p1 -d $(XCHECK_DIR)/broken < $(XCHECK_PATCH)
	@printf '%s\n' +define+FUNCTIONAL $(CELL_MODELS) $(addprefix $(XCHECK_DIR)/broken/,$(RTL_FILES)) tests/xcheck/xcheck_tb.sv \
	  > $(XCHECK_DIR)/broken/files.f
	@if $(call simulate,$(XCHECK_DIR)/broken/files.f,xcheck_tb,,$(XCHECK_DIR)/broken/xcheck.log); then \
	  echo "xcheck-broken: the check passed without the reset of skew_valid"; exit 1; \
	fi
	@grep -q '^xcheck: skew_valid FAIL' $(XCHECK_DIR)/broken/xcheck.log
	@grep -q 'XCHECK FAIL' $(XCHECK_DIR)/broken/xcheck.log
	@echo "xcheck-broken: the check failed on skew_valid, as it must"

# Release 1.2: the alarm mask, as a functional ECO on the frozen release 1.1 layout
# The patches of eco/ apply to copies of the frozen RTL, model and testbench under
# build/eco/src, which eco/design.json names. Nothing under rtl/, model/ or tb/ changes.
ECO_DIR := $(BUILD)/eco
ECO_SRC := $(ECO_DIR)/src
ECO_PATCHES := eco/rtl.patch $(wildcard eco/model.patch eco/tb.patch)
ECO_DESIGN := eco/design.json
ECO_SIGNOFF_CONFIG := signoff/$(TOP)_eco.toml
eco_list = $(shell python3 -c 'import json; print(" ".join(json.load(open("$(ECO_DESIGN)"))$(1)))')
ECO_RTL_FILES := $(call eco_list,["files"])

.PHONY: eco-src eco-lint

# The copies are made in a folder of their own and replace the last ones only when they
# differ, so that targets that run side by side can all call this one.
eco-src:
	@mkdir -p $(ECO_DIR)
	@work=$$(mktemp -d $(ECO_DIR)/src.XXXXXX); \
	  cp -r rtl model tb $$work/; \
	  for patch_file in $(ECO_PATCHES); do \
	    patch -p1 --batch --forward --no-backup-if-mismatch -d $$work < $$patch_file > $$work.log 2>&1 \
	      || { cat $$work.log; rm -rf $$work $$work.log; echo "eco-src: $$patch_file does not apply"; exit 1; }; \
	  done; \
	  rm -f $$work.log; \
	  if diff -r -q $$work $(ECO_SRC) > /dev/null 2>&1; then rm -rf $$work; \
	  else rm -rf $(ECO_SRC) && mv $$work $(ECO_SRC); echo "eco-src: applied $(ECO_PATCHES)"; fi
	@echo "eco-src: patched copies in $(ECO_SRC)"

eco-lint:
	$(MAKE) --no-print-directory lint RTL_FILES="$(ECO_RTL_FILES)"

# Synthesis of the patched copy with the same script, so that registers keep their names
ECO_SYNTH_DIR := $(ECO_DIR)/synth
ECO_SYNTH := $(ECO_SYNTH_DIR)/$(TOP).v
ECO_PNR := $(ECO_DIR)/pnr
ECO_START_PNR ?= $(PNR_DIR)

# Later stages read the patched database as it stands, so that make never patches it again
ECO_KEEP := ECO_START_PNR=$(ECO_START_PNR) -o $(ECO_PNR)/patch.stamp -o $(ECO_PNR)/4_route.odb \
  -o $(ECO_PNR)/scan_chains.txt -o $(ECO_PNR)/2_place.odb

.PHONY: eco-synth eco-layout eco-final

eco-synth: eco-src
	$(MAKE) --no-print-directory SYNTH_DIR=$(ECO_SYNTH_DIR) RTL_FILES="$(ECO_RTL_FILES)" $(ECO_SYNTH)

# The patch on the final database of release 1.1, routed incrementally
$(ECO_PNR)/patch.stamp: $(ECO_START_PNR)/6_final.def $(ECO_START_PNR)/scan_chains.txt eco/alarm_mask.tcl eco/incremental.tcl \
    $(SDC) flow/settings.tcl flow/setup.tcl flow/wire_rc.tcl FORCE
	$(call stamp,$(TOOL_VERSIONS))

$(ECO_PNR)/4_route.odb: $(ECO_PNR)/patch.stamp
	@echo "eco: patching $(ECO_START_PNR)/6_final.odb"
	@rm -f $@
	PNR_DIR=$(ECO_PNR) SDC_FILE=$(SDC) ECO_START=$(ECO_START_PNR)/6_final.odb ECO_START_CHAINS=$(ECO_START_PNR)/scan_chains.txt \
	  $(call layout,eco/alarm_mask.tcl,$(ECO_PNR)/4_patch.log)
	@test -s $@ && test -s $(ECO_PNR)/scan_chains.txt

eco-layout: $(ECO_PNR)/4_route.odb

# The ECO stage, the final database and the GDS of the patched layout
eco-final: eco-synth $(ECO_PNR)/4_route.odb
	$(MAKE) --no-print-directory PNR_DIR=$(ECO_PNR) SYNTH_NETLIST=$(ECO_SYNTH) $(ECO_KEEP) $(ECO_PNR)/6_final.gds

# Comparison of the frozen netlist with the new synthesis, which names the points that the patch must change
# The checker must end with a difference (exit 1); agreement or no answer fails the target.
eco-diff: eco-synth $(SYNTH_NETLIST)
	@mkdir -p $(ECO_DIR)/diff
	@status=0; \
	  $(MAKE) --no-print-directory -s eco-diff-run || status=$$?; \
	  if [ $$status -ne 0 ] && ! grep -q '^verdict NOT-EQUIVALENT' $(ECO_DIR)/diff/netlists/points.txt; then \
	    echo "eco-diff: the comparison did not end in a difference"; exit 1; fi
	@cp $(ECO_DIR)/diff/netlists/points.txt $(ECO_DIR)/diff/points.txt
	@echo "eco-diff: $$(grep -c '^differs' $(ECO_DIR)/diff/points.txt) points differ, $$(grep -c '^no partner' $(ECO_DIR)/diff/points.txt) registers have no partner"
	@cat $(ECO_DIR)/diff/points.txt

eco-diff-run: EQ_DIR = $(ECO_DIR)/diff
eco-diff-run:
	$(call compare_netlists,netlists,$(abspath $(SYNTH_NETLIST)),$(ECO_SYNTH))

.PHONY: eco-diff eco-diff-run eco-views

# Hand-off views of the patched layout
ECO_VIEW_DIR := $(ECO_DIR)/views
eco-views: eco-final
	$(MAKE) --no-print-directory PNR_DIR=$(ECO_PNR) VIEW_DIR=$(ECO_VIEW_DIR) $(ECO_KEEP) views

# Own checks on the patched layout
# Each runs the release 1.1 check with the ECO's files. The floorplan check reads the final
# DEF, since the ECO has no placement stage, and the release 1.1 floorplan as its start.
ECO_SIGNOFF_OUT := $(BUILD)/signoff/$(TOP)_eco
ECO_CHECK_DIR := $(ECO_DIR)/checks
eco_make = $(MAKE) --no-print-directory PNR_DIR=$(ECO_PNR) VIEW_DIR=$(ECO_VIEW_DIR) SYNTH_NETLIST=$(ECO_SYNTH) \
  SYNTH_DIR=$(ECO_SYNTH_DIR) RTL_FILES="$(ECO_RTL_FILES)" SIGNOFF_OUT=$(ECO_SIGNOFF_OUT) BUILD=$(ECO_CHECK_DIR) \
  $(ECO_KEEP) -o $(ECO_PNR)/6_final.def -o $(ECO_PNR)/6_final.gds
ECO_COMPARE_CHECKS := eco-compare eco-compare-sim-bad eco-compare-units-bad
ECO_OWN_CHECKS := eco-mutants-patch eco-mutants-patch-bad eco-check-floorplan eco-check-floorplan-inverted-bad eco-check-port-clocks eco-scan-shift eco-scan-shift-broken eco-xcheck \
  eco-top-timing eco-lane-figures eco-power-by-unit eco-clock-tree-report eco-pin-order eco-power-sources \
  check-frozen-start check-frozen-start-bad

.PHONY: eco-checks $(ECO_OWN_CHECKS)

eco-check-floorplan:
	@mkdir -p $(ECO_CHECK_DIR)
	CHECK_DEF=$(ECO_PNR)/6_final.def CHECK_START_DEF=$(PNR_DIR)/1_floorplan.def CHECK_CHAINS=$(ECO_PNR)/scan_chains.txt \
	  PNR_DIR=$(PNR_DIR) openroad -no_splash -exit scripts/check_floorplan.tcl | tee $(ECO_CHECK_DIR)/floorplan.log

# The floorplan check must fail when one buffer of the scan enable tree inverts
eco-check-floorplan-inverted-bad:
	@mkdir -p $(ECO_CHECK_DIR)
	python3 tests/cases/invert_scan_enable.py $(ECO_PNR)/6_final.def $(ECO_CHECK_DIR)/inverted_scan_enable.def \
	  'u_control.fit_shift\[2\]$$_DFFE_PP0P_'
	! CHECK_DEF=$(ECO_CHECK_DIR)/inverted_scan_enable.def CHECK_START_DEF=$(PNR_DIR)/1_floorplan.def \
	  CHECK_CHAINS=$(ECO_PNR)/scan_chains.txt PNR_DIR=$(PNR_DIR) openroad -no_splash -exit scripts/check_floorplan.tcl \
	  > $(ECO_CHECK_DIR)/floorplan_inverted.log 2>&1
	grep -q 'FAIL scan chains: .* is not enabled by scan_en' $(ECO_CHECK_DIR)/floorplan_inverted.log
	@echo "eco-check-floorplan-inverted-bad: the check failed on an inverted scan enable, as it must"

eco-check-port-clocks:
	$(eco_make) check-port-clocks check-port-clocks-bad

eco-scan-shift:
	$(eco_make) scan-shift SCAN_NETLIST=$(ECO_VIEW_DIR)/$(TOP).v SCAN_CHAINS=$(ECO_PNR)/scan_chains.txt \
	  SCAN_DIR=$(ECO_CHECK_DIR)/scan

eco-scan-shift-broken:
	$(eco_make) scan-shift-broken SCAN_NETLIST=$(ECO_VIEW_DIR)/$(TOP).v SCAN_CHAINS=$(ECO_PNR)/scan_chains.txt \
	  SCAN_DIR=$(ECO_CHECK_DIR)/scan

eco-xcheck:
	$(eco_make) xcheck xcheck-netlist xcheck-final FINAL_NETLIST=$(ECO_VIEW_DIR)/$(TOP).v XCHECK_DIR=$(ECO_CHECK_DIR)/xcheck

eco-top-timing:
	$(eco_make) top-timing top-timing-bad TOP_TIMING_DIR=$(ECO_CHECK_DIR)/top_timing

eco-lane-figures:
	$(eco_make) lane-figures

eco-power-by-unit:
	$(eco_make) power-by-unit

eco-clock-tree-report:
	$(eco_make) clock-tree-report

eco-pin-order:
	$(eco_make) pin-order

eco-power-sources:
	$(eco_make) power-sources

eco-checks: $(ECO_OWN_CHECKS)

# The rebuilt release 1.1 layout must be that of run R09, byte for byte
RELEASE_1_1_DEF_SHA256 := 05c2b4831c61f6dd2efb7e8de7bababdd8c461c50ecc5d21d06aa62839b1cfd0

frozen_start_check = echo "$(RELEASE_1_1_DEF_SHA256)  $(1)" | sha256sum --check --quiet > /dev/null 2>&1 \
  && echo "check-frozen-start: $(1) is the final DEF of run R09" \
  || { echo "check-frozen-start: $(1) differs from the final DEF of run R09"; exit 1; }

check-frozen-start: $(PNR_DIR)/6_final.def
	@$(call frozen_start_check,$<)

# The same check must fail on a DEF with one cell moved by one site
check-frozen-start-bad: $(PNR_DIR)/6_final.def
	@mkdir -p $(ECO_CHECK_DIR)
	python3 -c 'import re, sys; text = open(sys.argv[1]).read(); \
	  print(re.sub(r"PLACED \( (\d+) ", lambda m: "PLACED ( %d " % (int(m.group(1)) + 480), text, count=1), end="")' \
	  $< > $(ECO_CHECK_DIR)/moved_cell.def
	@if ($(call frozen_start_check,$(ECO_CHECK_DIR)/moved_cell.def)) > $(ECO_CHECK_DIR)/frozen_start_bad.log 2>&1; then \
	  echo "check-frozen-start-bad: the check passed on a moved cell"; exit 1; fi
	@grep -q 'differs from the final DEF of run R09' $(ECO_CHECK_DIR)/frozen_start_bad.log
	@echo "check-frozen-start-bad: the check failed on a moved cell, as it must"

# Where the ECO's cells went, drawn from the DEFs before and after it
eco-picture: $(ECO_PNR)/6_final.def scripts/eco_picture.py
	python3 scripts/eco_picture.py $(ECO_START_PNR)/6_final.def $< $(ECO_PNR)/4_patch.rpt doc/images/eco_cells.png \
	  --lef $(KIT_REF)/sg13g2_sram/lef/RM_IHPSG13_1P_256x32_c2_bm_bist.lef

.PHONY: eco-picture

# Comparison of release 1.2 with release 1.1
include tests/eco_compare/eco_compare.mk

# Mutants on the patch's own lines
# The default draw rarely lands on the few lines that the patch adds, so two
# more draws of the sign-off mutants check are made, and every mutant on an
# added line must be caught or proved to change no output, with one caught at least.
ECO_MUTANT_SEEDS := 2 3
ECO_MUTANT_TABLES := $(ECO_SIGNOFF_OUT)/mutants/mutants.csv \
  $(foreach seed,$(ECO_MUTANT_SEEDS),$(BUILD)/signoff/$(TOP)_eco_seed$(seed)/mutants/mutants.csv)

.PHONY: eco-mutants-patch eco-mutants-patch-bad

eco-mutants-patch: eco-src
	for seed in $(ECO_MUTANT_SEEDS); do \
	  signoff run $(ECO_SIGNOFF_CONFIG) --only mutants --seed $$seed -j $(SIGNOFF_JOBS) \
	    --out $(BUILD)/signoff/$(TOP)_eco_seed$$seed || exit 1; \
	done
	python3 scripts/patch_mutants.py eco/rtl.patch $(ECO_MUTANT_TABLES) | tee $(ECO_DIR)/patch_mutants.txt

# The same check must fail on a table in which a mutant on an added line survived
eco-mutants-patch-bad:
	@mkdir -p $(ECO_DIR)
	python3 -c 'import csv, sys; rows = list(csv.DictReader(open(sys.argv[1]))); \
	  writer = csv.DictWriter(sys.stdout, rows[0].keys()); writer.writeheader(); \
	  [writer.writerow(dict(row, verdict="survived") if "alarm_mask" in row["change"] else row) for row in rows]' \
	  $(lastword $(ECO_MUTANT_TABLES)) > $(ECO_DIR)/mutants_survived.csv
	@if python3 scripts/patch_mutants.py eco/rtl.patch $(ECO_DIR)/mutants_survived.csv > $(ECO_DIR)/patch_mutants_bad.txt; then \
	  echo "eco-mutants-patch-bad: the check passed with a survivor on an added line"; exit 1; fi
	@grep -q 'FAIL, .* survive' $(ECO_DIR)/patch_mutants_bad.txt
	@echo "eco-mutants-patch-bad: the check failed on the survivor, as it must"

# Size of the alternative patch that copies the new netlist's cones, which the plan compares
eco-cones: eco-synth $(VIEW_DIR)/$(TOP).v
	python3 eco/copied_cones.py $(VIEW_DIR)/$(TOP).v $(ECO_SYNTH) --liberty $(SLOW_LIB) --liberty $(SRAM_SLOW_LIB) \
	  --hold scan_en --hold test_mode --out $(ECO_DIR)/copied_cones.json | tee $(ECO_DIR)/copied_cones.txt

.PHONY: eco-cones
