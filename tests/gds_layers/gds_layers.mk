# Layers of two GDS files of the block

GDS_LAYERS_DIR := $(BUILD)/gds_layers
GDS_LAYERS_BASE ?= $(PNR_DIR)/6_final.gds
GDS_LAYERS_CHANGED ?= $(ECO_PNR)/6_final.gds
# A metal-only change may redraw these masks, so every datatype of them may differ,
# pins and texts included. The frozen check of sign-off keeps the pins in place.
GDS_LAYERS_ALLOW ?= Metal1..Metal5 Via1..Via4
gds_layers = $(PYTHON_EXE) scripts/gds_layers.py $(1) $(2) --allow $(GDS_LAYERS_ALLOW) --threads $(THREADS) --report $(3)

# The bad copy gains one gate-poly box in a standard-cell row of the lane band
GDS_LAYERS_BAD_LAYER := 5/0
GDS_LAYERS_BAD_NAME := GatPoly.drawing
GDS_LAYERS_BAD_BOX := 1200,1500,1200.13,1501

.PHONY: gds-layers gds-layers-dates gds-layers-bad

gds-layers: $(GDS_LAYERS_BASE) eco-final scripts/gds_layers.py
	$(call gds_layers,$(GDS_LAYERS_BASE),$(GDS_LAYERS_CHANGED),$(BUILD)/gds_layers.rst)

# A copy whose header and cell dates alone differ must show no layer differing
gds-layers-dates: $(GDS_LAYERS_BASE) scripts/gds_layers.py tests/gds_layers/break_gds.py
	@mkdir -p $(GDS_LAYERS_DIR)
	$(PYTHON_EXE) tests/gds_layers/break_gds.py --dates $< $(GDS_LAYERS_DIR)/dates.gds
	! cmp -s $< $(GDS_LAYERS_DIR)/dates.gds
	$(call gds_layers,$<,$(GDS_LAYERS_DIR)/dates.gds,$(GDS_LAYERS_DIR)/dates.rst) > $(GDS_LAYERS_DIR)/dates.log 2>&1 \
	  || { tail -5 $(GDS_LAYERS_DIR)/dates.log; echo "gds-layers-dates: the comparison failed on other dates"; exit 1; }
	grep -q '^GDS LAYERS PASS: no layer differs$$' $(GDS_LAYERS_DIR)/dates.log
	@echo "gds-layers-dates: the copy with other dates compared equal on every layer"
	@rm -f $(GDS_LAYERS_DIR)/dates.gds

# The comparison must fail on the added shape and name its layer alone
gds-layers-bad: $(GDS_LAYERS_BASE) scripts/gds_layers.py tests/gds_layers/break_gds.py
	@mkdir -p $(GDS_LAYERS_DIR)
	$(PYTHON_EXE) tests/gds_layers/break_gds.py --add $(GDS_LAYERS_BAD_LAYER) $(GDS_LAYERS_BAD_BOX) $< $(GDS_LAYERS_DIR)/broken.gds
	@status=0; $(call gds_layers,$<,$(GDS_LAYERS_DIR)/broken.gds,$(GDS_LAYERS_DIR)/bad.rst) \
	  > $(GDS_LAYERS_DIR)/bad.log 2>&1 || status=$$?; \
	  if [ $$status -ne 1 ]; then tail -5 $(GDS_LAYERS_DIR)/bad.log; \
	    echo "gds-layers-bad: the comparison ended with status $$status on the added $(GDS_LAYERS_BAD_NAME) box"; exit 1; fi
	grep -q '^GDS LAYERS FAIL: not allowed to differ: $(GDS_LAYERS_BAD_NAME) ($(GDS_LAYERS_BAD_LAYER)); 1 layer differs: $(GDS_LAYERS_BAD_NAME) ($(GDS_LAYERS_BAD_LAYER))$$' \
	  $(GDS_LAYERS_DIR)/bad.log
	@grep '^GDS LAYERS FAIL' $(GDS_LAYERS_DIR)/bad.log
	@echo "gds-layers-bad: the comparison failed on the added $(GDS_LAYERS_BAD_NAME) box, as it must"
	@rm -f $(GDS_LAYERS_DIR)/broken.gds
