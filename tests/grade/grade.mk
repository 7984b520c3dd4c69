# The 160 MHz grade: its design file and sign-off configuration against the 140 MHz ones
GRADE_CONFIG := signoff/$(TOP)_160.toml
GRADE_DESIGN := design_160.json
GRADE_DIR := $(BUILD)/grade
.PHONY: grade-config-check grade-config-check-bad grade-timing

grade-config-check: scripts/grade_check.py
	python3 scripts/grade_check.py design.json $(GRADE_DESIGN) $(SIGNOFF_CONFIG) $(GRADE_CONFIG) 6.25 160

# The check must fail on a copy of the grade's configuration that lost one crossing
grade-config-check-bad: scripts/grade_check.py
	@mkdir -p $(GRADE_DIR)
	python3 -c 'import sys; t = open(sys.argv[1]).read(); i = t.index("[[crossing]]"); j = t.index("[[crossing]]", i + 1); \
	  open(sys.argv[2], "w").write(t[:i] + t[j:])' $(GRADE_CONFIG) $(GRADE_DIR)/dropped_crossing.toml
	! python3 scripts/grade_check.py design.json $(GRADE_DESIGN) $(SIGNOFF_CONFIG) $(GRADE_DIR)/dropped_crossing.toml 6.25 160 \
	  > $(GRADE_DIR)/dropped_crossing.log
	grep -q 'differs from $(SIGNOFF_CONFIG) beyond the grade in: crossing' $(GRADE_DIR)/dropped_crossing.log
	@echo "grade-config-check-bad: the check failed on the dropped crossing, as it must"

# Timing of the 160 MHz grade on the final layout of the 140 MHz sign-off, with its own folder
GRADE_TIMING_OUT := $(BUILD)/signoff/$(TOP)_160_timing
grade-timing:
	signoff run $(GRADE_CONFIG) --only timing -j $(SIGNOFF_JOBS) --out $(GRADE_TIMING_OUT) || true
	python3 scripts/path_classes.py $(GRADE_TIMING_OUT) --period 6.25 --out $(GRADE_DIR)/path_classes.rst
