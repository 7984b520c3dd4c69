# The 160 MHz grade: its design file and sign-off configuration against the 140 MHz ones
GRADE_CONFIG := signoff/$(TOP)$(OUTLINE_SUFFIX)_160.toml
GRADE_DESIGN := design_160.json
GRADE_DIR := $(LAYOUT_BUILD)/grade
.PHONY: grade-config-check grade-config-check-bad grade-timing

# The four configurations, two outlines at two grades, repeat each other but for grade and outline
grade-config-check: scripts/grade_check.py
	python3 scripts/grade_check.py design.json $(GRADE_DESIGN) signoff/$(TOP).toml signoff/$(TOP)_160.toml 6.25 160
	python3 scripts/grade_check.py design.json $(GRADE_DESIGN) signoff/$(TOP)_compact.toml signoff/$(TOP)_compact_160.toml 6.25 160
	python3 scripts/grade_check.py --outline signoff/$(TOP).toml signoff/$(TOP)_compact.toml compact
	python3 scripts/grade_check.py --outline signoff/$(TOP)_160.toml signoff/$(TOP)_compact_160.toml compact

# The check must fail on a copy of the grade's configuration that lost one crossing
grade-config-check-bad: scripts/grade_check.py
	@mkdir -p $(GRADE_DIR)
	python3 -c 'import sys; t = open(sys.argv[1]).read(); i = t.index("[[crossing]]"); j = t.index("[[crossing]]", i + 1); \
	  open(sys.argv[2], "w").write(t[:i] + t[j:])' $(GRADE_CONFIG) $(GRADE_DIR)/dropped_crossing.toml
	! python3 scripts/grade_check.py design.json $(GRADE_DESIGN) $(SIGNOFF_CONFIG) $(GRADE_DIR)/dropped_crossing.toml 6.25 160 \
	  > $(GRADE_DIR)/dropped_crossing.log
	grep -q 'differs from $(SIGNOFF_CONFIG) beyond the grade in: crossing' $(GRADE_DIR)/dropped_crossing.log
	@echo "grade-config-check-bad: the check failed on the dropped crossing, as it must"
	python3 -c 'import sys; t = open(sys.argv[1]).read(); old = "synth = \"build/synth/"; \
	  assert old in t; open(sys.argv[2], "w").write(t.replace(old, "synth = \"build/compact/synth/"))' \
	  signoff/$(TOP)_compact_160.toml $(GRADE_DIR)/outline_synth.toml
	! python3 scripts/grade_check.py --outline signoff/$(TOP)_160.toml $(GRADE_DIR)/outline_synth.toml compact \
	  > $(GRADE_DIR)/outline_synth.log
	grep -q '^grade-check: files: synth differ' $(GRADE_DIR)/outline_synth.log
	@echo "grade-config-check-bad: the outline check failed on a compact configuration with a netlist of its own, as it must"

# Timing of the 160 MHz grade on the final layout of the 140 MHz sign-off, with its own folder
# The grade is measured, not signed off, so its verdict does not stop the target; the
# classes are then written from the run's endpoint slacks, and the port-register clock
# check runs at 2% of 6.25 ns.
GRADE_TIMING_OUT := $(BUILD)/signoff/$(TOP)$(OUTLINE_SUFFIX)_160_timing
.PHONY: grade-classes-bad
grade-timing: $(PNR_DIR)/6_final.def scripts/path_classes.py
	@mkdir -p $(GRADE_DIR)
	signoff run $(GRADE_CONFIG) --only timing -j $(SIGNOFF_JOBS) --out $(GRADE_TIMING_OUT) > $(GRADE_DIR)/timing.log 2>&1 || true
	@tail -3 $(GRADE_DIR)/timing.log
	@grep -q '^SIGNOFF ' $(GRADE_DIR)/timing.log || { echo "grade-timing: the sign-off command gave no verdict"; exit 1; }
	python3 scripts/path_classes.py $(GRADE_TIMING_OUT) --period 6.25 --out $(GRADE_DIR)/path_classes.rst
	PNR_DIR=$(PNR_DIR) SDC_FILE=$(SDC) SJM_GRADE=160 PORT_SKEW_LIMIT=0.125 openroad -threads $(THREADS) -no_splash -exit \
	  scripts/check_port_clocks.tcl | tee $(GRADE_DIR)/port_clocks.log
	grep -q '^PORT CLOCKS PASS' $(GRADE_DIR)/port_clocks.log

# The class report must stop on a slack row that it cannot read
grade-classes-bad: scripts/path_classes.py
	@rm -rf $(GRADE_DIR)/bad && mkdir -p $(GRADE_DIR)/bad/timing/func/slow_1p08V_125C $(GRADE_DIR)/bad/timing/func/fast_1p32V_m40C
	printf 'slack\tmax\tsetup\t0\t0.5\ta/D\tb/Q\nslack\tmax\tsetup\t0\tnan?\tc/D\td/Q\n' \
	  > $(GRADE_DIR)/bad/timing/func/slow_1p08V_125C/sta.tsv
	printf 'slack\tmin\thold\t0\t0.1\ta/D\tb/Q\n' > $(GRADE_DIR)/bad/timing/func/fast_1p32V_m40C/sta.tsv
	! python3 scripts/path_classes.py $(GRADE_DIR)/bad > $(GRADE_DIR)/bad/classes.log 2>&1
	grep -q "slack 'nan?' is not a number" $(GRADE_DIR)/bad/classes.log
	@echo "grade-classes-bad: the class report stopped on the unreadable slack, as it must"

# Class report of a layout stage at the grade, which judges a change before detailed routing
# GRADE_STAGE is place, cts or groute (the globally routed database that the route stage
# saves, with its guides); the stage's database must exist, and no stage is run for it.
# The wires are estimated, so the figures read higher than sign-off's on extracted wires.
GRADE_STAGE ?= groute
grade_stage_db_place := 2_place.odb
grade_stage_db_cts := 3_cts.odb
grade_stage_db_groute := 4_groute.odb
.PHONY: grade-stage-classes
grade-stage-classes: scripts/stage_slacks.tcl scripts/path_classes.py
	@test -n "$(grade_stage_db_$(GRADE_STAGE))" || { echo "grade-stage-classes: GRADE_STAGE must be place, cts or groute"; exit 1; }
	@test -s $(PNR_DIR)/$(grade_stage_db_$(GRADE_STAGE)) || { echo "grade-stage-classes: $(PNR_DIR)/$(grade_stage_db_$(GRADE_STAGE)) is missing"; exit 1; }
	@rm -rf $(GRADE_DIR)/stage_$(GRADE_STAGE) && mkdir -p $(GRADE_DIR)/stage_$(GRADE_STAGE)
	SJM_MODE=func SJM_GRADE=160 PNR_DIR=$(PNR_DIR) SDC_FILE=$(SDC) STAGE_DB=$(PNR_DIR)/$(grade_stage_db_$(GRADE_STAGE)) \
	  STAGE_PROPAGATED=$(if $(filter place,$(GRADE_STAGE)),0,1) STAGE_GUIDES=$(if $(filter groute,$(GRADE_STAGE)),$(PNR_DIR)/route.guide) \
	  STAGE_OUT=$(GRADE_DIR)/stage_$(GRADE_STAGE) $(call layout,scripts/stage_slacks.tcl,$(GRADE_DIR)/stage_$(GRADE_STAGE)/slacks.log) > /dev/null
	python3 scripts/path_classes.py $(GRADE_DIR)/stage_$(GRADE_STAGE) --period 6.25 \
	  --out $(GRADE_DIR)/stage_$(GRADE_STAGE)/path_classes.rst | sed -n 1,3p
