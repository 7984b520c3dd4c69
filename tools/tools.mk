# Tool commands

KIT_REF ?= $(PDK_ROOT)/ihp-sg13g2/libs.ref
PLATFORM_DIR ?= $(FLOW_HOME)/platforms/ihp-sg13g2
SLOW_LIB := $(PLATFORM_DIR)/lib/sg13g2_stdcell_slow_1p08V_125C.lib
SRAM_SLOW_LIB := $(KIT_REF)/sg13g2_sram/lib/RM_IHPSG13_1P_256x32_c2_bm_bist_slow_1p08V_125C.lib
SRAM_MODEL := $(KIT_REF)/sg13g2_sram/verilog/RM_IHPSG13_1P_256x32_c2_bm_bist.v

# Tools that the build calls
TOOLS := gatesyn laypnr poppy eqcheck

# Versions, which the stamps include so that a new tool redoes its stages
TOOL_VERSIONS = $(shell gatesyn --version; laypnr --version; poppy --version; eqcheck --version)

# Lint: $(call lint_rtl,TOP,FILES,CELL_MODELS)
lint_rtl = gatesyn lint --top $(1) --rules chip $(addprefix --ours ,$(3)) $(2)

# Synthesis: $(call synthesize,OUT_DIR,LOG)
synthesize = SYNTH_TOP=$(TOP) SYNTH_OUT=$(1) SYNTH_SDC=$(SDC) SYNTH_FILES="$(RTL_FILES)" \
  MAC_LANES=$(MAC_LANES) KIT_REF=$(KIT_REF) PLATFORM_DIR=$(PLATFORM_DIR) THREADS=$(THREADS) \
  gatesyn tools/synth.tcl 2>&1 | tee $(2)

# Layout: $(call layout,SCRIPT,LOG) with the stage's inputs in the environment
layout = laypnr -threads $(THREADS) -no_splash -exit -log $(2) $(1)

# Netlist of a layout database: $(call export_netlist,DB,NETLIST)
export_netlist = LAYOUT_DB=$(1) LAYOUT_NETLIST=$(2) $(call layout,tools/export_netlist.tcl,$(2:.v=_export.log))

# Simulation: $(call simulate,FILE_LIST,TOP,PLUSARGS,LOG)
simulate = poppy sim -f $(1) --top $(2) --timescale 1ns/1ps --threads $(THREADS) --seed 1 $(3) 2>&1 | tee $(4)

# Netlist simulation with the kit's cell models, zero delay: $(call simulate_netlist,FILE_LIST,TOP,PLUSARGS,LOG)
simulate_netlist = poppy sim -f $(1) --top $(2) --timescale 1ns/1ps -nospecify --threads $(THREADS) --seed 1 $(3) 2>&1 | tee $(4)

# The same, writing the switching activity of the instance SCOPE as SAIF from time FROM_PS to the end of the run:
# $(call simulate_netlist_activity,FILE_LIST,TOP,PLUSARGS,LOG,SAIF,SCOPE,FROM_PS)
simulate_netlist_activity = poppy sim -f $(1) --top $(2) --timescale 1ns/1ps -nospecify --threads $(THREADS) --seed 1 \
  --activity $(5) --activity-scope $(6) --activity-from $(7) $(3) 2>&1 | tee $(4)

# Equivalence: $(call prove_equal,JOB,NETLIST,STAGES,REMOVED_OUTPUTS)
prove_equal = TOP=$(TOP) MAC_LANES=$(MAC_LANES) RTL_FILES="$(RTL_FILES)" SLOW_LIB=$(SLOW_LIB) \
  SRAM_SLOW_LIB=$(SRAM_SLOW_LIB) THREADS=$(THREADS) EQ_DIR=$(EQ_DIR) \
  tools/eqcheck.sh $(1) $(2) $(3) $(4)

# Comparison of two netlists, which ends in 1 where they differ: $(call compare_netlists,JOB,REFERENCE,NETLIST)
compare_netlists = TOP=$(TOP) MAC_LANES=$(MAC_LANES) RTL_FILES="$(RTL_FILES)" SLOW_LIB=$(SLOW_LIB) \
  SRAM_SLOW_LIB=$(SRAM_SLOW_LIB) THREADS=$(THREADS) EQ_DIR=$(EQ_DIR) REF_NETLIST=$(2) \
  HELD_INPUTS="scan_en test_mode" BUDGET_SECONDS=600 tools/eqcheck.sh $(1) $(3)

# Synthesis of one module alone, without constraints: $(call synthesize_unit,MODULE,OUT_DIR,PARAMETERS,FILES,LOG)
synthesize_unit = SYNTH_TOP=$(1) SYNTH_OUT=$(2) SYNTH_SDC= SYNTH_PARAMS="$(3)" SYNTH_FILES="$(4)" \
  MAC_LANES=$(MAC_LANES) KIT_REF=$(KIT_REF) PLATFORM_DIR=$(PLATFORM_DIR) THREADS=$(THREADS) \
  gatesyn tools/synth.tcl > $(5) 2>&1

# Equivalence of one module's netlist with a module of the RTL, with scan_en and any further inputs or input bits
# held at 0, from its resets where they are given, and with outputs that only the netlist has left out:
# $(call prove_equal_unit,JOB,NETLIST,STAGES,MODULE,REF_TOP,REF_ROOT,REF_FILES,PARAMETERS,CLOCKS,RESETS,HELD,REMOVED)
prove_equal_unit = TOP=$(4) REF_TOP=$(5) REF_ROOT=$(6) RTL_FILES="$(7)" PARAMS="$(8)" CLOCKS="$(9)" \
  RESET_INPUTS="$(10)" HELD_INPUTS="scan_en $(11)" UNSET_REGISTERS=chosen_after_reset SLOW_LIB=$(SLOW_LIB) \
  SRAM_SLOW_LIB=$(SRAM_SLOW_LIB) THREADS=$(THREADS) EQ_DIR=$(EQ_DIR) BUDGET_SECONDS=$(RELEASE_UNIT_SECONDS) \
  tools/eqcheck.sh $(1) $(2) $(3) "$(12)" > $(EQ_DIR)/$(1).log 2>&1

# Detailed-route options of a metal-only change
# The router's own antenna cure may add diodes and decap fill, so it is held to metal bridges.
metal_route_options := -bridge_antennas
