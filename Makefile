# Lichinga-SJM build

SHELL := /bin/bash
.SHELLFLAGS := -o pipefail -ec
.DELETE_ON_ERROR:

TOP := lichinga_sjm
THREADS ?= 4
PYTHON_EXE ?= python3
MAC_LANES ?= 1
SDC := constraints/lichinga_sjm.sdc
# Outline of the layout: standard, release 2.0's die and the default, or compact, the
# derivative die of release 2.1. Each outline has its own build folder for the layout
# and all that is made from it, its own sign-off configurations, pin order and views;
# synthesis and the checks of the RTL are shared. The layout scripts read SJM_OUTLINE.
OUTLINE_GIVEN := $(filter command line environment override,$(origin OUTLINE))
OUTLINE ?= standard
ifeq ($(OUTLINE),standard)
OUTLINE_SUFFIX :=
else ifeq ($(OUTLINE),compact)
OUTLINE_SUFFIX := _compact
else
$(error OUTLINE must be standard or compact, not $(OUTLINE))
endif
export SJM_OUTLINE := $(OUTLINE)
SIGNOFF_CONFIG := signoff/$(TOP)$(OUTLINE_SUFFIX).toml
# Speed grade of the layout (140 or 160): synthesis and every layout stage take the grade's
# constraints. Release 2.0 is laid out at 160 and signed off at both grades.
SJM_GRADE ?= 160

BUILD := build
SYNTH_DIR := $(BUILD)/synth
LAYOUT_BUILD := $(BUILD)$(if $(OUTLINE_SUFFIX),/$(OUTLINE))
PNR_DIR := $(LAYOUT_BUILD)/pnr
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
  check-floorplan-read-edge-bad sram-read-paths \
  cts route final gds views signoff lane-figures power-by-unit clean FORCE
all: place

# Content stamps
# A stamp holds a hash of the stage's input files and settings. It is rewritten only when
# the hash changes, so a stage is redone when the content of its inputs changes, not their dates.
# The new hash is written under a name of the shell's own, so that two builds that share
# a stage, such as the two outlines' layouts and their common synthesis, never race on it.
define stamp
	@mkdir -p $(dir $@)
	@new=$@.new.$$$$; { sha256sum $(filter-out FORCE,$^); echo '$(1)'; } | sha256sum > $$new; \
	if cmp -s $$new $@; then rm $$new; else mv $$new $@; echo "stamp: $@ changed"; fi
endef

# Installed tools
tool-check:
	@for tool in $(TOOLS); do command -v $$tool > /dev/null || { echo "tool-check: $$tool is not installed"; exit 1; }; done
	@echo "tool-check: $(TOOLS) found"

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
# The macro probes of the self-test runs are compiled in, so that the guard
# cycles at every macro are checked in every run, and so is the STATUS probe
# that the busy_edges run reads in every cycle.
$(BENCH_DIR)/files.f: design.json tests/self_test/sjm_macro_probe.sv tests/bench/sjm_status_probe.sv
	@mkdir -p $(dir $@)
	@printf '%s\n' +define+FUNCTIONAL $(CELL_MODELS) $(RTL_FILES) $(BENCH_FILES) tests/self_test/sjm_macro_probe.sv \
	  tests/bench/sjm_status_probe.sv > $@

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

# Bench at the core clock of both speed grades and one faster
# Every run of design.json runs at each period, given as the sign-off command gives it, so that
# a check that holds at one ratio of the two clocks alone shows up before a speed grade changes it.
BENCH_PERIODS := 7.142 6.25 5.714
BENCH_PERIODS_DIR := $(BUILD)/bench_periods

.PHONY: bench-periods
bench-periods: $(BENCH_DIR)/files.f
	@mkdir -p $(BENCH_PERIODS_DIR)
	@python3 -c 'import json; print("\n".join(json.load(open("design.json"))["bench"]["plusargs"]))' \
	  > $(BENCH_PERIODS_DIR)/runs.txt
	@summary=$(BENCH_PERIODS_DIR)/summary.txt; \
	failed=0; \
	begin=$$(date +%s); \
	{ printf '%-22s' run; for period in $(BENCH_PERIODS); do printf ' %9s' "$$period ns"; done; echo; } > $$summary; \
	while read -r plusargs; do \
	  name=$$(echo "$$plusargs" | tr -d '+' | tr ' ' ','); \
	  row=$$(printf '%-22s' "$$name"); \
	  for period in $(BENCH_PERIODS); do \
	    mkdir -p $(BENCH_PERIODS_DIR)/$$period; \
	    log=$(BENCH_PERIODS_DIR)/$$period/$$name.log; \
	    if $(call simulate,$(BENCH_DIR)/files.f,$(BENCH_TOP),$$plusargs +period_ns=$$period,$$log) > /dev/null \
	       && grep -q '^BENCH PASS' $$log && ! grep -q 'BENCH FAIL' $$log; then \
	      result=PASS; \
	    else \
	      result=FAIL; failed=1; \
	    fi; \
	    echo "bench-periods: run $$name at $$period ns: $$result"; \
	    if [ $$result = FAIL ]; then grep -m 4 'MISMATCH' $$log | sed 's/^/  /' || true; echo "  see $$log"; fi; \
	    row="$$row $$(printf '%9s' $$result)"; \
	  done; \
	  echo "$$row" >> $$summary; \
	done < $(BENCH_PERIODS_DIR)/runs.txt; \
	echo "bench-periods: $$(( $$(date +%s) - begin )) s, table in $$summary"; \
	cat $$summary; \
	exit $$failed

# The hold run must fail on a broken copy of the RTL at every period
# In clear_skips_words the clear pass after a restart leaves two averages, one read after its
# update and one before it. In transform_time_late TRANSFORM_START and TRANSFORM_END read 128
# cycles late, and in transform_start_early TRANSFORM_START reads 40 cycles early, so in both
# the start lies outside the cycles in which STATUS showed TRANSFORM_BUSY rise.
BENCH_HOLD_BAD_DIR := $(BUILD)/bench_hold_bad

# Run the hold run on a broken copy at every period and require each message:
# $(call hold_broken,FAULT,MESSAGES)
define hold_broken
	@rm -rf $(BENCH_HOLD_BAD_DIR)/$(1)
	@mkdir -p $(BENCH_HOLD_BAD_DIR)/$(1)
	cp --parents $(RTL_FILES) $(BENCH_HOLD_BAD_DIR)/$(1)/
	patch -p1 --batch -d $(BENCH_HOLD_BAD_DIR)/$(1) < tests/bench/$(1).patch
	@printf '%s\n' +define+FUNCTIONAL $(CELL_MODELS) $(addprefix $(BENCH_HOLD_BAD_DIR)/$(1)/,$(RTL_FILES)) $(BENCH_FILES) \
	  > $(BENCH_HOLD_BAD_DIR)/$(1)/files.f
	@for period in $(BENCH_PERIODS); do \
	  log=$(BENCH_HOLD_BAD_DIR)/$(1)/hold_$$period.log; \
	  if $(call simulate,$(BENCH_HOLD_BAD_DIR)/$(1)/files.f,$(BENCH_TOP),+test=hold +period_ns=$$period,$$log) > /dev/null; then \
	    echo "$@: the hold run passed with $(1) at $$period ns"; exit 1; \
	  fi; \
	  grep -q '^BENCH FAIL' $$log || { echo "$@: no BENCH FAIL at $$period ns, see $$log"; exit 1; }; \
	  for message in $(2); do \
	    grep -m 1 "MISMATCH averages after the clear pass: $$message" $$log \
	      || { echo "$@: no mismatch '$$message' at $$period ns, see $$log"; exit 1; }; \
	  done; \
	  echo "$@: the hold run failed with $(1) at $$period ns, as it must"; \
	done
endef

.PHONY: bench-hold-bad
bench-hold-bad:
	$(call hold_broken,clear_skips_words,'phase 0 bin 0: .*read after its update' 'phase 2 bin 21: .*read before its update')
	$(call hold_broken,transform_time_late,'TRANSFORM_START [0-9]* outside cycles [0-9]* to [0-9]*. in which STATUS showed')
	$(call hold_broken,transform_start_early,'TRANSFORM_START [0-9]* outside cycles [0-9]* to [0-9]*. in which STATUS showed')

# The busy_edges run must fail on a copy of the RTL whose STATUS bit 0 reads the
# capture unit's busy flag alone, at every period, in both of its cycle-by-cycle
# parts, with the STATUS probe compiled in as make bench does
BENCH_BUSY_BAD_DIR := $(BUILD)/bench_busy_edges_bad
BUSY_BAD_FAULT := status_bit0_count_cycle

.PHONY: bench-busy-edges-bad
bench-busy-edges-bad:
	@rm -rf $(BENCH_BUSY_BAD_DIR)
	@mkdir -p $(BENCH_BUSY_BAD_DIR)
	cp --parents $(RTL_FILES) $(BENCH_BUSY_BAD_DIR)/
	patch -p1 --batch -d $(BENCH_BUSY_BAD_DIR) < tests/bench/$(BUSY_BAD_FAULT).patch
	@printf '%s\n' +define+FUNCTIONAL $(CELL_MODELS) $(addprefix $(BENCH_BUSY_BAD_DIR)/,$(RTL_FILES)) $(BENCH_FILES) \
	  tests/self_test/sjm_macro_probe.sv tests/bench/sjm_status_probe.sv > $(BENCH_BUSY_BAD_DIR)/files.f
	@for period in $(BENCH_PERIODS); do \
	  log=$(BENCH_BUSY_BAD_DIR)/busy_edges_$$period.log; \
	  if $(call simulate,$(BENCH_BUSY_BAD_DIR)/files.f,$(BENCH_TOP),+test=mask_reset +then=busy_edges +period_ns=$$period,$$log) > /dev/null; then \
	    echo "$@: the busy_edges run passed with $(BUSY_BAD_FAULT) at $$period ns"; exit 1; \
	  fi; \
	  grep -q '^BENCH FAIL' $$log || { echo "$@: no BENCH FAIL at $$period ns, see $$log"; exit 1; }; \
	  for part in 'cycles of a capture in an idle block' 'cycles of a capture that waits for a clear pass'; do \
	    grep -m 1 "MISMATCH $$part: cycle [0-9]* (TRANSFORM_START - 1): STATUS 00000000, bits 0 to 4 all 0" $$log \
	      || { echo "$@: no '$$part' miss in TRANSFORM_START - 1 at $$period ns, see $$log"; exit 1; }; \
	  done; \
	  echo "$@: the busy_edges run failed with $(BUSY_BAD_FAULT) at $$period ns, as it must"; \
	done

# Synthesis
SYNTH_NETLIST := $(SYNTH_DIR)/$(TOP).v

$(SYNTH_DIR)/inputs.stamp: $(RTL_FILES) $(SDC) /opt/signoff/sdc.tcl tools/synth.tcl tools/tools.mk \
    $(SLOW_LIB) $(SRAM_SLOW_LIB) $(PLATFORM_DIR)/lef/sg13g2_tech.lef $(PLATFORM_DIR)/lef/sg13g2_stdcell.lef FORCE
	$(call stamp,MAC_LANES=$(MAC_LANES) SJM_GRADE=$(SJM_GRADE) $(TOOL_VERSIONS))

$(SYNTH_NETLIST): $(SYNTH_DIR)/inputs.stamp
	@echo "synth: MAC_LANES=$(MAC_LANES), grade $(SJM_GRADE), $(THREADS) threads"
	@rm -f $@
	SJM_GRADE=$(SJM_GRADE) $(call synthesize,$(SYNTH_DIR),$(SYNTH_DIR)/synth.log)
	@test -s $@

synth: $(SYNTH_NETLIST)
	@cat $(SYNTH_DIR)/units.rpt

# Equivalence of the synthesized netlist with the RTL
equivalence: $(SYNTH_NETLIST)
	$(call prove_equal,synth,$(SYNTH_NETLIST),$(SYNTH_DIR)/stages,)

# Comparison of release 3.0 with release 2.1
include tests/release_compare/release_compare.mk

# Layout stages, each a script of flow/ run by the layout tool
layout_env = PNR_DIR=$(PNR_DIR) NETLIST=$(SYNTH_NETLIST) SDC_FILE=$(SDC) SJM_GRADE=$(SJM_GRADE)

$(PNR_DIR)/floorplan.stamp: $(SYNTH_NETLIST) $(SDC) flow/settings.tcl flow/setup.tcl flow/wire_rc.tcl flow/floorplan.tcl \
    flow/pins.tcl flow/scan_swap.tcl flow/pdn.tcl flow/sram_reads.tcl FORCE
	$(call stamp,SJM_GRADE=$(SJM_GRADE) OUTLINE=$(OUTLINE) $(TOOL_VERSIONS))

$(PNR_DIR)/1_floorplan.odb: $(PNR_DIR)/floorplan.stamp
	@echo "floorplan: $(SYNTH_NETLIST)"
	@rm -f $@
	$(layout_env) $(call layout,flow/floorplan.tcl,$(PNR_DIR)/1_floorplan.log)
	@test -s $@

floorplan: $(PNR_DIR)/1_floorplan.odb

$(PNR_DIR)/place.stamp: $(PNR_DIR)/1_floorplan.odb $(SDC) flow/settings.tcl flow/setup.tcl flow/wire_rc.tcl flow/place.tcl \
    flow/scan_stitch.tcl flow/scan_trace.tcl flow/spare_cells.tcl flow/sram_reads.tcl FORCE
	$(call stamp,SJM_GRADE=$(SJM_GRADE) OUTLINE=$(OUTLINE) $(TOOL_VERSIONS))

$(PNR_DIR)/2_place.odb: $(PNR_DIR)/place.stamp
	@echo "place: $(PNR_DIR)/1_floorplan.odb"
	@rm -f $@ $(PNR_DIR)/2_place.def
	$(layout_env) $(call layout,flow/place.tcl,$(PNR_DIR)/2_place.log)
	@test -s $@ && test -s $(PNR_DIR)/2_place.def

place: $(PNR_DIR)/2_place.odb

# Equivalence of the placed netlist, with its scan chains, with the RTL
$(PNR_DIR)/2_place.v: $(PNR_DIR)/2_place.odb
	$(call export_netlist,$<,$@)

# Each outline's proof has a folder of its own, place or place_compact.
equivalence-place: $(PNR_DIR)/2_place.v
	$(call prove_equal,place$(OUTLINE_SUFFIX),$<,$(SYNTH_DIR)/stages,scan_out)

# The proof must fail on a copy of the placed netlist whose output registers of sample
# bits 4 and 5 take each other's data
EQ_BAD_DIR := $(LAYOUT_BUILD)/equivalence_bad
EQ_BAD_JOB := place$(OUTLINE_SUFFIX)_bad
.PHONY: equivalence-place-bad
equivalence-place-bad: $(PNR_DIR)/2_place.v tests/ci/swap_register_inputs.py
	@rm -rf $(EQ_BAD_DIR) && mkdir -p $(EQ_BAD_DIR)
	python3 tests/ci/swap_register_inputs.py $< $(EQ_BAD_DIR)/2_place.v \
	  'u_ingress.sample_out[4]$$_DFF_P_' 'u_ingress.sample_out[5]$$_DFF_P_'
	@status=0; \
	$(call prove_equal,$(EQ_BAD_JOB),$(EQ_BAD_DIR)/2_place.v,$(SYNTH_DIR)/stages,scan_out) > $(EQ_BAD_DIR)/proof.log 2>&1 || status=$$?; \
	if [ $$status -ne 1 ]; then \
	  tail -n 20 $(EQ_BAD_DIR)/proof.log; \
	  echo "$@: the proof ended with exit $$status on the swapped inputs, where only 1, a difference, will do"; exit 1; \
	fi
	grep 'sample_out\[[45]\]' $(EQ_DIR)/$(EQ_BAD_JOB)/points.txt
	@echo "$@: the proof of $(OUTLINE) failed on the swapped inputs of sample_out[4] and [5], as it must"

# Setup slack of the SRAM read paths and the distance of each read register from its pin, placed
sram-read-paths: $(PNR_DIR)/2_place.odb scripts/sram_read_paths.tcl flow/sram_reads.tcl
	$(layout_env) READ_PATHS_REPORT=$(PNR_DIR)/2_place_sram_reads.rpt \
	  $(call layout,scripts/sram_read_paths.tcl,$(PNR_DIR)/2_place_sram_reads.log)

# Constraints and taps of the placed design
early: $(PNR_DIR)/2_place.odb
	signoff run $(SIGNOFF_CONFIG) --early $(PNR_DIR)/2_place.def

# Floorplan and scan targets of the placed design
check-floorplan: $(PNR_DIR)/2_place.odb
	PNR_DIR=$(PNR_DIR) openroad -no_splash -exit scripts/check_floorplan.tcl

# Clock insertion delay and skew at the port registers of the routed design
# The limit is 2% of the shorter period of the two grades, 6.25 ns.
PORT_SKEW_LIMIT := 0.125
check-port-clocks: $(PNR_DIR)/6_final.def
	PNR_DIR=$(PNR_DIR) SDC_FILE=$(SDC) SJM_GRADE=160 PORT_SKEW_LIMIT=$(PORT_SKEW_LIMIT) openroad -threads $(THREADS) -no_splash -exit scripts/check_port_clocks.tcl \
	  | tee $(LAYOUT_BUILD)/port_clocks.log
	grep -q '^PORT CLOCKS PASS' $(LAYOUT_BUILD)/port_clocks.log

# The port clock check fails on a skew limit that no tree meets
check-port-clocks-bad: $(PNR_DIR)/6_final.def
	PNR_DIR=$(PNR_DIR) SDC_FILE=$(SDC) PORT_SKEW_LIMIT=0.001 openroad -threads $(THREADS) -no_splash -exit \
	  scripts/check_port_clocks.tcl > $(LAYOUT_BUILD)/port_clocks_bad.log 2>&1 || true
	grep -q '^PORT CLOCKS FAIL' $(LAYOUT_BUILD)/port_clocks_bad.log
	@echo "check-port-clocks-bad: the check failed on a 1 ps limit, as it must"

# Checks fail on a pin on the south edge
check-floorplan-bad:
	@mkdir -p $(LAYOUT_BUILD)
	! PNR_DIR=$(PNR_DIR) CHECK_DEF=tests/cases/south_pin.def CHECK_START_DEF=tests/cases/south_pin.def \
	  openroad -no_splash -exit scripts/check_floorplan.tcl > $(LAYOUT_BUILD)/check_south_pin.log 2>&1
	grep -q 'FAIL pin sides: sample_out\[0\] on the south edge' $(LAYOUT_BUILD)/check_south_pin.log
	@echo "check-floorplan-bad: the check failed on the south pin, as it must"

# The floorplan check fails on a read register of a mirrored bank below the bank's bottom edge
READ_EDGE_MACRO := u_capture.gen_bank\[0\].u_capture_bank.u_macro
check-floorplan-read-edge-bad: $(PNR_DIR)/2_place.odb tests/cases/move_read_register.py
	@mkdir -p $(LAYOUT_BUILD)
	python3 tests/cases/move_read_register.py $(PNR_DIR)/2_place.def $(LAYOUT_BUILD)/read_register_moved.def '$(READ_EDGE_MACRO)' 3
	! CHECK_DEF=$(LAYOUT_BUILD)/read_register_moved.def PNR_DIR=$(PNR_DIR) openroad -no_splash -exit scripts/check_floorplan.tcl \
	  > $(LAYOUT_BUILD)/floorplan_read_edge.log 2>&1
	grep -q 'FAIL SRAM read registers: .*read_data\[3\][^ ]* stands below the top edge of u_capture\.gen_bank\[0\]\.u_capture_bank\.u_macro' \
	  $(LAYOUT_BUILD)/floorplan_read_edge.log
	@echo "check-floorplan-read-edge-bad: the check failed on a read register below its mirrored bank, as it must"
	@rm -f $(LAYOUT_BUILD)/read_register_moved.def

# The floorplan check fails on a compact layout whose channel mouths' keep-outs span the
# channel again and cover A_DOUT pins, as the standard outline's do
.PHONY: check-floorplan-keepout-pins-bad
check-floorplan-keepout-pins-bad: $(PNR_DIR)/2_place.odb tests/cases/cover_read_pins.py
	@test "$(OUTLINE)" = compact || { echo "$@: only the compact outline keeps its keep-outs off the A_DOUT pins"; exit 1; }
	@mkdir -p $(LAYOUT_BUILD)
	python3 tests/cases/cover_read_pins.py $(PNR_DIR)/2_place.def $(LAYOUT_BUILD)/keepout_pins.def 40 20
	! CHECK_DEF=$(LAYOUT_BUILD)/keepout_pins.def PNR_DIR=$(PNR_DIR) openroad -no_splash -exit scripts/check_floorplan.tcl \
	  > $(LAYOUT_BUILD)/floorplan_keepout_pins.log 2>&1
	grep -q 'FAIL SRAM read registers: .*a keep-out covers u_\(capture\|spectrum\)[^ ]*/A_DOUT\[[0-9]*\], which the compact outline keeps clear' \
	  $(LAYOUT_BUILD)/floorplan_keepout_pins.log
	@echo "$@: the check failed on keep-outs over the A_DOUT pins, as it must"
	@rm -f $(LAYOUT_BUILD)/keepout_pins.def

# Layout pictures: the placed design, and the small one of the README
picture: $(PNR_DIR)/2_place.odb
	QT_QPA_PLATFORM=offscreen PNR_DIR=$(PNR_DIR) openroad -no_splash -exit flow/picture.tcl

# The README's picture holds both outlines' final layouts side by side, at one scale
README_PICTURE_SCALE := 3.4
readme-picture: flow/picture.tcl scripts/side_by_side.py
	$(MAKE) final OUTLINE=standard
	$(MAKE) final OUTLINE=compact
	@mkdir -p $(BUILD)/pictures
	for outline in standard compact; do \
	  folder=$(BUILD)$$( [ $$outline = standard ] || echo /$$outline )/pnr; \
	  QT_QPA_PLATFORM=offscreen SJM_OUTLINE=$$outline PNR_DIR=$$folder PICTURE_DEF=$$folder/6_final.def \
	    PICTURE_FILE=$(BUILD)/pictures/$$outline.png PICTURE_RESOLUTION=$(README_PICTURE_SCALE) PICTURE_BRIEF=1 \
	    openroad -no_splash -exit flow/picture.tcl > $(BUILD)/pictures/$$outline.log 2>&1 \
	    || { tail -5 $(BUILD)/pictures/$$outline.log; exit 1; }; \
	done
	$(PYTHON_EXE) scripts/side_by_side.py doc/images/layout.png $(BUILD)/pictures/standard.png $(BUILD)/pictures/compact.png

# Clock tree and timing repair
$(PNR_DIR)/cts.stamp: $(PNR_DIR)/2_place.odb $(SDC) flow/settings.tcl flow/setup.tcl flow/wire_rc.tcl flow/cts.tcl FORCE
	$(call stamp,SJM_GRADE=$(SJM_GRADE) OUTLINE=$(OUTLINE) $(TOOL_VERSIONS))

$(PNR_DIR)/3_cts.odb: $(PNR_DIR)/cts.stamp
	@echo "cts: $(PNR_DIR)/2_place.odb"
	@rm -f $@
	$(layout_env) $(call layout,flow/cts.tcl,$(PNR_DIR)/3_cts.log)
	@test -s $@

cts: $(PNR_DIR)/3_cts.odb

# Routing
$(PNR_DIR)/route.stamp: $(PNR_DIR)/3_cts.odb $(SDC) flow/settings.tcl flow/setup.tcl flow/wire_rc.tcl flow/route.tcl FORCE
	$(call stamp,SJM_GRADE=$(SJM_GRADE) OUTLINE=$(OUTLINE) $(TOOL_VERSIONS))

$(PNR_DIR)/4_route.odb: $(PNR_DIR)/route.stamp
	@echo "route: $(PNR_DIR)/3_cts.odb"
	@rm -f $@
	$(layout_env) $(call layout,flow/route.tcl,$(PNR_DIR)/4_route.log)
	@test -s $@

route: $(PNR_DIR)/4_route.odb

# Engineering change on the routed database
# The stage repairs only what misses its margins on extracted wires, and
# passes the routed database on unchanged when nothing does. The margins
# and the metal-only setting (ECO_METAL_ONLY=1) may come from the environment,
# so they join the stamp, as do the router's options of a metal-only reroute.
# A metal-only stage compares the layout with the taped-out start, ECO_FROZEN_START.
ECO_METAL_ONLY ?=
ECO_FROZEN_START ?=
export ECO_FROZEN_START
export METAL_ROUTE_OPTIONS := $(metal_route_options)
.PHONY: eco

$(PNR_DIR)/eco.stamp: $(PNR_DIR)/4_route.odb $(SDC) /opt/signoff/sdc.tcl flow/settings.tcl flow/setup.tcl flow/wire_rc.tcl flow/extract.tcl \
    flow/eco.tcl flow/incremental.tcl scripts/compare_layouts.py $(ECO_FROZEN_START) FORCE
	$(call stamp,SJM_GRADE=$(SJM_GRADE) OUTLINE=$(OUTLINE) $(TOOL_VERSIONS) ECO_SETUP_MARGIN=$(ECO_SETUP_MARGIN) ECO_HOLD_MARGIN=$(ECO_HOLD_MARGIN) \
	  ECO_METAL_ONLY=$(ECO_METAL_ONLY) ECO_FROZEN_START=$(ECO_FROZEN_START) METAL_ROUTE_OPTIONS=$(METAL_ROUTE_OPTIONS))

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
VIEW_DIR := $(LAYOUT_BUILD)/views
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
	$(view_env) VIEW_STEP=timing SJM_MODE=$(word 1,$(subst _, ,$*)) SJM_GRADE=140 VIEW_CORNER=$(word 2,$(subst _, ,$*)) \
	  SJM_VIEW=1 SDC_FILE=$(SDC) $(call layout,flow/views.tcl,$(VIEW_DIR)/$*.log)
	@test -s $@

# Functional constraints of the 160 MHz grade
# The timing models do not depend on the period, so the grade adds its constraints alone.
VIEW_GRADE_SDC := $(VIEW_DIR)/$(TOP)_func_160.sdc
$(VIEW_GRADE_SDC): $(VIEW_SPEFS) $(VIEW_INPUTS) $(SDC)
	@echo "views: constraints of the 160 MHz grade"
	@rm -f $@
	$(view_env) VIEW_STEP=grade_sdc SJM_MODE=func SJM_GRADE=160 VIEW_CORNER=slow \
	  SJM_VIEW=1 SDC_FILE=$(SDC) $(call layout,flow/views.tcl,$(VIEW_DIR)/func_160_sdc.log)
	@test -s $@

# Constraints of one mode, written by its slow-corner session
$(VIEW_DIR)/$(TOP)_%.sdc: $(VIEW_DIR)/$(TOP)_%_slow.lib
	@test -s $@

$(VIEW_DIR)/$(TOP).gds: $(PNR_DIR)/6_final.gds
	@mkdir -p $(VIEW_DIR)
	cp $< $@

# Scan chains in shift order, for the tester's patterns
$(VIEW_DIR)/$(TOP)_scan_chains.txt: $(PNR_DIR)/scan_chains.txt
	@mkdir -p $(VIEW_DIR)
	{ echo "# Generated file: the chain list of the layout, written by the scan stitch of the placement stage, copied by make views"; cat $<; } > $@

views: $(VIEW_LIBS) $(VIEW_SDCS) $(VIEW_GRADE_SDC) $(VIEW_DIR)/$(TOP).lef $(VIEW_DIR)/$(TOP).v $(VIEW_SPEFS) $(VIEW_DIR)/$(TOP).gds \
    $(VIEW_DIR)/$(TOP)_scan_chains.txt
	@ls -l $(VIEW_DIR)

# Functional views timed in an empty top, at both corners in one session
TOP_TIMING_DIR := $(LAYOUT_BUILD)/top_timing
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

# Pin order of the final layout, kept in doc/pin_order.csv for the standard outline and
# doc/pin_order_compact.csv for the compact one
PIN_ORDER := doc/pin_order$(OUTLINE_SUFFIX).csv
pin-order: $(PNR_DIR)/6_final.def scripts/pin_order.py
	@mkdir -p $(LAYOUT_BUILD)
	python3 scripts/pin_order.py $< $(LAYOUT_BUILD)/pin_order.csv --rst $(LAYOUT_BUILD)/pin_order.rst
	cmp $(LAYOUT_BUILD)/pin_order.csv $(PIN_ORDER) || \
	  { echo "pin-order: $(PIN_ORDER) is out of date; copy $(LAYOUT_BUILD)/pin_order.csv over it"; exit 1; }
	$(if $(OUTLINE_SUFFIX),$(call same_pin_order,doc/pin_order.csv,$(PIN_ORDER)))

# Compare two outlines' pin orders, every column but the position: $(call same_pin_order,STANDARD,OTHER)
same_pin_order = python3 -c 'import csv, sys; \
	  rows = [[row[:3] + row[4:] for row in csv.reader(open(name)) if row and not row[0].startswith("\#")] for name in sys.argv[1:3]]; \
	  diff = [a[0] for a, b in zip(*rows) if a != b] + (["the pin count"] if len(rows[0]) != len(rows[1]) else []); \
	  print("pin-order: %s keeps the pins, edges, layers and order of %s" % (sys.argv[2], sys.argv[1]) if not diff else \
	    "pin-order: FAIL %s differs from %s beyond the positions at %s" % (sys.argv[2], sys.argv[1], ", ".join(diff[:5]))); \
	  sys.exit(1 if diff else 0)' $(1) $(2)

# The order comparison fails on a compact pin order with clk and rst_n after sample_in[39] and [40]
.PHONY: pin-order-bad
pin-order-bad: tests/cases/move_clock_pins.py
	@mkdir -p $(BUILD)
	python3 tests/cases/move_clock_pins.py doc/pin_order.csv $(BUILD)/pin_order_clock_moved.csv 39
	! $(call same_pin_order,doc/pin_order.csv,$(BUILD)/pin_order_clock_moved.csv) > $(BUILD)/pin_order_bad.log
	grep -q 'FAIL .* beyond the positions at sample_in\[40\]' $(BUILD)/pin_order_bad.log
	@echo "pin-order-bad: the order comparison failed on clk and rst_n moved, as it must"

# The floorplan check fails on an east edge that starts with phase 1
check-floorplan-order-bad:
	@mkdir -p $(LAYOUT_BUILD)
	! PNR_DIR=$(PNR_DIR) CHECK_DEF=tests/cases/east_pin_order.def CHECK_START_DEF=tests/cases/east_pin_order.def \
	  openroad -no_splash -exit scripts/check_floorplan.tcl > $(LAYOUT_BUILD)/check_east_pin_order.log 2>&1
	grep -q 'FAIL pin order: .*phase 0 of sample_out is not at the south end of the east edge' $(LAYOUT_BUILD)/check_east_pin_order.log
	grep -q 'FAIL pin order: .*the east edge orders the sample bits unlike the west edge' $(LAYOUT_BUILD)/check_east_pin_order.log
	@echo "check-floorplan-order-bad: the check failed on phase 1 at the south end of the east edge, as it must"

# Whole sign-off: the layout to GDS, the views, the sign-off command and the project's own checks
# SIGNOFF_FLAGS passes --record or --release to the sign-off command, and SIGNOFF_JOBS
# its parallel jobs, which leave the layout's own thread count alone.
SIGNOFF_FLAGS ?=
SIGNOFF_JOBS ?= $(THREADS)
SIGNOFF_OUT := $(BUILD)/signoff/$(TOP)$(OUTLINE_SUFFIX)
# Own checks of the final layout
OWN_CHECKS := check-floorplan check-floorplan-bad check-floorplan-order-bad check-floorplan-read-edge-bad check-floorplan-final \
  check-floorplan-inverted-bad check-port-clocks check-port-clocks-bad \
  scan-shift scan-shift-final scan-shift-broken xcheck xcheck-netlist xcheck-final xcheck-broken top-timing top-timing-bad \
  pin-order power-sources lane-figures power-by-unit clock-tree-report sram-paths stage-cells \
  check-spares check-spares-bad \
  check-floorplan-spare-bad check-floorplan-clocked-spare-bad utilization gate-activity gate-activity-bad extra-drc \
  xcheck-flag-bad xcheck-scan-bad gated-clock-skew gated-clock-skew-bad \
  $(if $(filter compact,$(OUTLINE)),check-floorplan-keepout-pins-bad pin-order-bad)

# Checks of the RTL and bench beside the layout: the masked-over flag's failure cases, the
# bench at three clock ratios and the hold run's failure cases, the mutant survivors' cases and proofs, the comparison with release 2.1 and the 160 MHz grade's files
RELEASE_CHECKS := masked-over masked-over-bad bench-periods bench-hold-bad bench-busy-edges-bad mutant-resets mutant-reset-proofs mutant-reset-proofs-bad mutant-invariant-proof-bad unit-benches release-compare release-compare-sim-bad release-compare-units-bad release-compare-top-bad \
  grade-config-check grade-config-check-bad grade-classes-bad

# The layout is built and signed off, then the own checks run one after the other
# Without OUTLINE, both outlines are laid out side by side and signed off, one sign-off
# run at a time: the standard outline's two configurations, then the compact outline's
# while the standard outline's own checks run, then the compact outline's own checks
# beside the checks of the RTL and bench. With OUTLINE, that outline's two
# configurations and own checks run alone. Each part's log and end time go to
# $(BUILD)/signoff_parts.
SIGNOFF_PARTS := $(BUILD)/signoff_parts
ifeq ($(OUTLINE_GIVEN),)
signoff: $(SYNTH_NETLIST)
	@mkdir -p $(SIGNOFF_PARTS)
	status=0; \
	part() { name=$$1; shift; echo "signoff: $$name started $$(date -u +%T)"; \
	  if "$$@" > $(SIGNOFF_PARTS)/$$name.log 2>&1; then result=passed; else result=failed; fi; \
	  echo "signoff: $$name $$result $$(date -u +%T)" | tee -a $(SIGNOFF_PARTS)/times.txt; test $$result = passed; }; \
	part layout_standard $(MAKE) gds views OUTLINE=standard & standard=$$!; \
	part layout_compact $(MAKE) gds views OUTLINE=compact & compact=$$!; \
	wait $$standard || status=1; wait $$compact || status=1; \
	part runs_standard $(MAKE) signoff-runs OUTLINE=standard || status=1; \
	part own_standard $(MAKE) own-checks OUTLINE=standard & own=$$!; \
	part runs_compact $(MAKE) signoff-runs OUTLINE=compact || status=1; \
	wait $$own || status=1; \
	part own_compact $(MAKE) own-checks OUTLINE=compact & own=$$!; \
	part release_checks $(MAKE) -k $(RELEASE_CHECKS) || status=1; \
	wait $$own || status=1; \
	tail -n 12 $(SIGNOFF_PARTS)/times.txt; \
	exit $$status
else
signoff: gds views
	status=0; \
	$(MAKE) signoff-runs || status=1; \
	$(MAKE) own-checks || status=1; \
	exit $$status
endif

# The outline's own checks, listed by the make of that outline
# The list holds checks of one outline alone, so a make of the other outline must not expand it.
.PHONY: own-checks
own-checks:
	$(MAKE) -k $(OWN_CHECKS) $(METAL_STAGE_CHECKS)

# The outline's two sign-off configurations, one after the other
.PHONY: signoff-runs
signoff-runs: gds views
	status=0; \
	signoff run $(SIGNOFF_CONFIG) -j $(SIGNOFF_JOBS) $(SIGNOFF_FLAGS) || status=1; \
	signoff run $(GRADE_CONFIG) -j $(SIGNOFF_JOBS) $(SIGNOFF_FLAGS) || status=1; \
	exit $$status

# The floorplan check on the final DEF, with the chains and the floorplan as its start
check-floorplan-final: $(PNR_DIR)/6_final.def
	CHECK_DEF=$< CHECK_START_DEF=$(PNR_DIR)/1_floorplan.def PNR_DIR=$(PNR_DIR) \
	  openroad -no_splash -exit scripts/check_floorplan.tcl | tee $(LAYOUT_BUILD)/floorplan_final.log

# The floorplan check must fail when one buffer of the scan enable tree inverts
check-floorplan-inverted-bad: $(PNR_DIR)/6_final.def
	@mkdir -p $(LAYOUT_BUILD)
	python3 tests/cases/invert_scan_enable.py $< $(LAYOUT_BUILD)/inverted_scan_enable.def \
	  'u_control.fit_shift\[2\]$$_DFFE_PP0P_'
	! CHECK_DEF=$(LAYOUT_BUILD)/inverted_scan_enable.def CHECK_START_DEF=$(PNR_DIR)/1_floorplan.def \
	  PNR_DIR=$(PNR_DIR) openroad -no_splash -exit scripts/check_floorplan.tcl \
	  > $(LAYOUT_BUILD)/floorplan_inverted.log 2>&1
	grep -q 'FAIL scan chains: .* is not enabled by scan_en' $(LAYOUT_BUILD)/floorplan_inverted.log
	@echo "check-floorplan-inverted-bad: the check failed on an inverted scan enable, as it must"

.PHONY: check-floorplan-final check-floorplan-inverted-bad power-sources

# Skew of the branch behind each clock gate of the final layout, at the slow corner
GATED_SKEW_REPORT := $(LAYOUT_BUILD)/gated_clock_skew.txt
.PHONY: gated-clock-skew
gated-clock-skew: $(PNR_DIR)/6_final.def scripts/gated_clock_skew.tcl
	PNR_DIR=$(PNR_DIR) SDC_FILE=$(SDC) SKEW_DEF=$< SKEW_REPORT=$(GATED_SKEW_REPORT) GATES=all \
	  openroad -threads $(THREADS) -no_splash -exit scripts/gated_clock_skew.tcl > $(LAYOUT_BUILD)/gated_clock_skew.log 2>&1
	@grep -q '^u_spectrum.u_engine_clock_gate.u_cell ' $(GATED_SKEW_REPORT)
	@sort -k6 -g -r $(GATED_SKEW_REPORT) | sed -n 1,5p
	$(call engine_branch_within,$(ENGINE_SKEW_LIMIT))

# The spectrum engine's gated branch must spread no more than the bound, without derate
ENGINE_SKEW_LIMIT := 0.05
engine_branch_within = awk -v limit=$(1) '$$1 == "u_spectrum.u_engine_clock_gate.u_cell" { found = 1; \
	  verdict = ($$7 + 0 <= limit + 0) ? "within" : "FAIL over"; \
	  print "gated-clock-skew: the spectrum engine'"'"'s branch spreads " $$7 " ns without derate, " verdict " " limit " ns"; \
	  exit (verdict == "within" ? 0 : 1) } END { if (!found) { print "gated-clock-skew: FAIL no row of the engine'"'"'s gate"; exit 1 } }' \
	  $(GATED_SKEW_REPORT)

# The bound must fail the same report at 1 ps
.PHONY: gated-clock-skew-bad
gated-clock-skew-bad: gated-clock-skew
	! $(call engine_branch_within,0.001) > $(LAYOUT_BUILD)/gated_clock_skew_bad.log
	grep -q 'FAIL over 0.001 ns' $(LAYOUT_BUILD)/gated_clock_skew_bad.log
	@echo "gated-clock-skew-bad: the bound failed the branch at 1 ps, as it must"

# SRAM paths of the final layout at the 160 MHz grade, in both modes: the clock arrival at
# each SRAM and its read registers, the worst read and write slack at both corners, and the
# worst read path and write hold path in full
SRAM_PATHS_DIR := $(LAYOUT_BUILD)/sram_paths
.PHONY: sram-paths
sram-paths: $(PNR_DIR)/6_final.def scripts/sram_paths.tcl
	@mkdir -p $(SRAM_PATHS_DIR)
	for mode in func shift; do \
	  PNR_DIR=$(PNR_DIR) SDC_FILE=$(SDC) SRAM_DEF=$< SRAM_REPORT=$(SRAM_PATHS_DIR)/$$mode.txt SJM_MODE=$$mode SJM_GRADE=160 \
	    openroad -threads $(THREADS) -no_splash -exit scripts/sram_paths.tcl > $(SRAM_PATHS_DIR)/$$mode.log 2>&1 \
	    || { tail -5 $(SRAM_PATHS_DIR)/$$mode.log; exit 1; }; \
	  sed -n '3,22p' $(SRAM_PATHS_DIR)/$$mode.txt; \
	done

# Global-route congestion at the SRAM pin edges: usage over the free tracks by layer along each
# pin edge, in its channel and at the channel's mouth, and over the die, with the self-test bus's
# pins, routes and sequencer, and a congestion map. The free tracks are those of the clock-tree
# database that the route stage started from, with one short net routed alone. Any database of
# either kind may be given, such as another release's.
CONGESTION_DB ?= $(PNR_DIR)/4_groute.odb
CONGESTION_FREE_DB ?= $(PNR_DIR)/3_cts.odb
CONGESTION_DIR ?= $(LAYOUT_BUILD)/macro_edge_congestion
CONGESTION_TITLE ?= $(OUTLINE) outline, $(notdir $(CONGESTION_DB))
.PHONY: macro-edge-congestion
macro-edge-congestion: scripts/macro_edge_congestion.tcl scripts/macro_edge_congestion.py flow/settings.tcl flow/sram_reads.tcl
	@rm -rf $(CONGESTION_DIR) && mkdir -p $(CONGESTION_DIR)
	PNR_DIR=$(PNR_DIR) CONGESTION_DB=$(CONGESTION_DB) CONGESTION_DUMP=$(CONGESTION_DIR)/routed.txt \
	  $(call layout,scripts/macro_edge_congestion.tcl,$(CONGESTION_DIR)/routed.log) > /dev/null \
	  || { tail -3 $(CONGESTION_DIR)/routed.log; exit 1; }
	@grep '^macro_edge_congestion:' $(CONGESTION_DIR)/routed.log
	PNR_DIR=$(PNR_DIR) CONGESTION_DB=$(CONGESTION_FREE_DB) CONGESTION_DUMP=$(CONGESTION_DIR)/free.txt \
	  CONGESTION_FREE=1 CONGESTION_GRID=$(CONGESTION_DIR)/routed.txt \
	  $(call layout,scripts/macro_edge_congestion.tcl,$(CONGESTION_DIR)/free.log) > /dev/null \
	  || { tail -3 $(CONGESTION_DIR)/free.log; exit 1; }
	@grep '^macro_edge_congestion:' $(CONGESTION_DIR)/free.log
	PYTHONDONTWRITEBYTECODE=1 python3 scripts/macro_edge_congestion.py $(CONGESTION_DIR)/routed.txt $(CONGESTION_DIR)/free.txt \
	  --report $(CONGESTION_DIR)/report.txt --map $(CONGESTION_DIR)/map.png \
	  --title '$(CONGESTION_TITLE)' --title 'global route, usage over free tracks in percent'

# Clock trees of the final layout: buffers, levels, fanout, insertion delay and wire
.PHONY: clock-tree-report stage-cells
clock-tree-report: $(PNR_DIR)/6_final.def scripts/clock_tree_report.tcl
	PNR_DIR=$(PNR_DIR) SDC_FILE=$(SDC) TREE_DEF=$< TREE_REPORT=$(LAYOUT_BUILD)/clock_tree.rpt \
	  openroad -threads $(THREADS) -no_splash -exit scripts/clock_tree_report.tcl > $(LAYOUT_BUILD)/clock_tree.log 2>&1
	cat $(LAYOUT_BUILD)/clock_tree.rpt

# Cells that each layout stage added, by role
stage-cells: $(PNR_DIR)/6_final.def scripts/stage_cells.py
	python3 scripts/stage_cells.py $(PNR_DIR) | tee $(LAYOUT_BUILD)/stage_cells.txt

# Latency of every lane and dropped residuals, on the RTL and the final netlist of the sign-off run
lane-figures:
	tests/bench/lane_figures_check.sh $(SIGNOFF_OUT)/bench/run.test=workload.log \
	  $(SIGNOFF_OUT)/gatesim/final/run.test=workload.seed1.log
	python3 scripts/lane_figures.py $(SIGNOFF_OUT)/bench/run.test=workload.log \
	  $(SIGNOFF_OUT)/gatesim/final/run.test=workload.seed1.log | tee $(LAYOUT_BUILD)/lane_figures.rst

# Power of the sign-off run by unit, with the clock-gated share of flip-flops
# Power by unit of both grades' sign-off runs, each with the workload at its own clock
power-by-unit: $(PNR_DIR)/6_final.def
	python3 scripts/power_by_unit.py $(SIGNOFF_OUT)/power/instances.tsv $< | tee $(LAYOUT_BUILD)/power_by_unit.txt
	python3 scripts/power_by_unit.py $(SIGNOFF_OUT)_160/power/instances.tsv $< | tee $(LAYOUT_BUILD)/power_by_unit_160.txt

# Power of the compact outline against the standard one, by unit and kind, at each grade,
# from both outlines' last sign-off runs
.PHONY: power-compare
power-compare: scripts/power_compare.py scripts/power_by_unit.py
	for grade in "" _160; do \
	  python3 scripts/power_compare.py --run standard $(BUILD)/signoff/$(TOP)$$grade $(BUILD)/pnr/6_final.def \
	    --run compact $(BUILD)/signoff/$(TOP)_compact$$grade $(BUILD)/compact/pnr/6_final.def \
	    > $(BUILD)/power_compare$$grade.txt; \
	  sed -n '/^Change by unit/,$$p' $(BUILD)/power_compare$$grade.txt; \
	done

# Feed points of the IR-drop analysis, which follow the routed supply straps, one file an outline
POWER_SOURCES := signoff/power_sources$(OUTLINE_SUFFIX).toml
power-sources: $(PNR_DIR)/6_final.def
	python3 scripts/power_sources.py $< $(LAYOUT_BUILD)/power_sources.toml
	cmp $(LAYOUT_BUILD)/power_sources.toml $(POWER_SOURCES) || \
	  { echo "power-sources: $(POWER_SOURCES) is out of date; copy $(LAYOUT_BUILD)/power_sources.toml over it"; exit 1; }

clean:
	rm -rf $(SYNTH_DIR) $(PNR_DIR) $(EQ_DIR) $(BENCH_DIR) $(RELEASE_DIR)

# Scan shift through every chain of the placed netlist
SCAN_DIR := $(LAYOUT_BUILD)/scan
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
XCHECK_DIR := $(LAYOUT_BUILD)/xcheck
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
# scan_out carries the last flip-flop of each stitched chain, and must be known
# after reset in functional mode as on the RTL, where it is 0.
FINAL_NETLIST := $(VIEW_DIR)/$(TOP).v

.PHONY: scan-shift-final xcheck-final

scan-shift-final: $(FINAL_NETLIST) $(SCAN_CHAINS)
	$(MAKE) scan-shift SCAN_NETLIST=$(FINAL_NETLIST) SCAN_DIR=$(LAYOUT_BUILD)/scan_final

xcheck-final: $(FINAL_NETLIST)
	@mkdir -p $(XCHECK_DIR)
	@printf '%s\n' +define+FUNCTIONAL $(NETLIST_MODELS) $(FINAL_NETLIST) tests/xcheck/xcheck_tb.sv > $(XCHECK_DIR)/final.f
	@echo "xcheck-final: $(FINAL_NETLIST)"
	$(call simulate_netlist,$(XCHECK_DIR)/final.f,xcheck_tb,,$(XCHECK_DIR)/final.log)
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

# The four-state reset check must fail on the final netlist with the reset of the
# masked-over flag (STATUS bit 6) taken off
XCHECK_FLAG_BAD_DIR := $(XCHECK_DIR)/flag_bad
.PHONY: xcheck-flag-bad
xcheck-flag-bad: $(FINAL_NETLIST)
	@rm -rf $(XCHECK_FLAG_BAD_DIR) && mkdir -p $(XCHECK_FLAG_BAD_DIR)
	python3 -c 'import re, sys; text = open(sys.argv[1]).read(); \
	  new, count = re.subn(r"(sg13g2_sdfrbpq_\w+ \\u_spectrum\.masked_over\S*\s+\([^;]*?\.RESET_B\()[^)]*\)", r"\g<1>1'"'"'b1)", text); \
	  sys.exit("xcheck-flag-bad: no RESET_B on the masked-over flag") if count != 1 else open(sys.argv[2], "w").write(new)' \
	  $(FINAL_NETLIST) $(XCHECK_FLAG_BAD_DIR)/netlist.v
	@printf '%s\n' +define+FUNCTIONAL $(NETLIST_MODELS) $(XCHECK_FLAG_BAD_DIR)/netlist.v tests/xcheck/xcheck_tb.sv \
	  > $(XCHECK_FLAG_BAD_DIR)/files.f
	@if $(call simulate_netlist,$(XCHECK_FLAG_BAD_DIR)/files.f,xcheck_tb,,$(XCHECK_FLAG_BAD_DIR)/xcheck.log); then \
	  echo "xcheck-flag-bad: the check passed without the flag's reset"; exit 1; fi
	@grep -q '^xcheck: register 0x0003 reads ' $(XCHECK_FLAG_BAD_DIR)/xcheck.log
	@grep -q 'register reads FAIL' $(XCHECK_FLAG_BAD_DIR)/xcheck.log
	@echo "xcheck-flag-bad: the check failed on STATUS with the flag's reset taken off, as it must"

# The same check must fail on the final netlist with scan_out[0] taken from a capture
# write data flip-flop, which has no reset, as if it ended chain 0
XCHECK_SCAN_BAD_DIR := $(XCHECK_DIR)/scan_bad
XCHECK_SCAN_BAD_FLOP := u_capture.write_data[0]$$_DFF_P_
.PHONY: xcheck-scan-bad
xcheck-scan-bad: $(FINAL_NETLIST)
	@rm -rf $(XCHECK_SCAN_BAD_DIR) && mkdir -p $(XCHECK_SCAN_BAD_DIR)
	python3 tests/xcheck/scan_out_bad.py $(FINAL_NETLIST) 0 '$(XCHECK_SCAN_BAD_FLOP)' $(XCHECK_SCAN_BAD_DIR)/netlist.v
	@printf '%s\n' +define+FUNCTIONAL $(NETLIST_MODELS) $(XCHECK_SCAN_BAD_DIR)/netlist.v tests/xcheck/xcheck_tb.sv \
	  > $(XCHECK_SCAN_BAD_DIR)/files.f
	@if $(call simulate_netlist,$(XCHECK_SCAN_BAD_DIR)/files.f,xcheck_tb,,$(XCHECK_SCAN_BAD_DIR)/xcheck.log); then \
	  echo "xcheck-scan-bad: the check passed with scan_out[0] on a flip-flop without a reset"; exit 1; fi
	@grep -q '^xcheck: scan_out\[0\] unknown after reset' $(XCHECK_SCAN_BAD_DIR)/xcheck.log
	@grep -q '^xcheck: scan_out FAIL' $(XCHECK_SCAN_BAD_DIR)/xcheck.log
	@echo "xcheck-scan-bad: the check failed on scan_out[0] from a flip-flop without a reset, as it must"

# The kit's extra DRC rules, which the sign-off command leaves out of a block of this size
# A copy of the outline's sign-off configuration asks for them, and only the DRC check
# runs. Its stamp holds the hash of the GDS and the configuration with the verdict, so
# the rules run again only when either changes, and a failed run leaves no stamp.
EXTRA_DRC_CONFIG := $(LAYOUT_BUILD)/signoff/extra_drc.toml
EXTRA_DRC_OUT := $(BUILD)/signoff/extra_drc$(OUTLINE_SUFFIX)
EXTRA_DRC_STAMP := $(LAYOUT_BUILD)/signoff/extra_drc.stamp
.PHONY: extra-drc
extra-drc: $(EXTRA_DRC_STAMP)
	@cat $<

$(EXTRA_DRC_STAMP): $(PNR_DIR)/6_final.gds $(SIGNOFF_CONFIG) FORCE
	@mkdir -p $(dir $(EXTRA_DRC_CONFIG))
	sed 's/^extra_rules = false$$/extra_rules = true/' $(SIGNOFF_CONFIG) > $(EXTRA_DRC_CONFIG)
	grep -q '^extra_rules = true$$' $(EXTRA_DRC_CONFIG)
	@hash=$$(cat $(PNR_DIR)/6_final.gds $(EXTRA_DRC_CONFIG) | sha256sum | cut -d' ' -f1); \
	if [ -s $@ ] && grep -q "^inputs $$hash$$" $@; then echo "extra-drc: $(PNR_DIR)/6_final.gds unchanged since the last run"; exit 0; fi; \
	rm -f $@; \
	signoff run $(EXTRA_DRC_CONFIG) --only drc -j $(SIGNOFF_JOBS) --out $(EXTRA_DRC_OUT) | tee $(EXTRA_DRC_OUT).log; \
	python3 -c 'import json, sys; report = json.load(open(sys.argv[1])); check = report["checks"]["drc"]; \
	  markers = check["figures"]["drc_violations"]["value"]; \
	  print("extra-drc: status %s, %s markers, %.0f s" % (check["status"], markers, check["seconds"])); \
	  sys.exit(0 if check["status"] == "pass" and markers == 0 else 1)' \
	  $(EXTRA_DRC_OUT)/report.json > $(EXTRA_DRC_OUT).verdict || { cat $(EXTRA_DRC_OUT).verdict; echo "extra-drc: the DRC check with the extra rules did not pass"; exit 1; }; \
	{ echo "inputs $$hash"; echo "gds $(PNR_DIR)/6_final.gds"; cat $(EXTRA_DRC_OUT).verdict; date -u +'ended %F %T UTC'; } > $@

# Picture of the spare groups of the final layout
.PHONY: spare-picture
spare-picture: $(PNR_DIR)/6_final.def scripts/spare_picture.py
	python3 scripts/spare_picture.py $< doc/images/spares.png $(SPARE_LEFS)

# Spare cells of the final layout
include tests/spares/spares.mk

# Clock gates closed while their registers hold
include tests/gate_activity/gate_activity.mk

# The metal-only setting of the ECO stage, on the release 1.3 layout
include tests/metal_stage/metal_stage.mk

# The masked_over run of the bench and its failure cases
include tests/masked_over/masked_over.mk

# The memory self-test runs of the bench with the macro probes, and their failure cases
include tests/self_test/self_test.mk

# The 160 MHz grade's files and timing
include tests/grade/grade.mk

# Tests of the mutant survivors: broken copies that the bench must fail, and proofs where no port shows them
include tests/mutants/mutants.mk

# Unit benches and proofs of the survivors that the locked bench cannot reach
include tests/units/units.mk

# Power and static drop while the memory self-test runs
include tests/self_test_power/self_test_power.mk

# Checks of every landing, side by side
include tests/ci/ci.mk
