# Hand-off views for the inter-prediction and decoder-top owners
# Every view comes from the ECO'd database at the late kit; the signed layout's own views stay under build/layout/views.

HANDOFF_DIR ?= build/handoff

.PHONY: handoff
handoff: $(ECO_DIR)/7_eco.gds $(ECO_VIEWS) $(ECO_FILES)
	python3 tests/check_views.py $(ECO_VIEW_DIR)
	@rm -rf $(HANDOFF_DIR)
	@mkdir -p $(HANDOFF_DIR)
	cp $(ECO_DIR)/7_eco.gds $(HANDOFF_DIR)/$(DESIGN_TOP).gds
	cp $(ECO_VIEW_DIR)/$(DESIGN_TOP).lef $(HANDOFF_DIR)/$(DESIGN_TOP).lef
	for corner in $(VIEW_CORNERS); do cp $(ECO_VIEW_DIR)/$(DESIGN_TOP)_$$corner.lib $(HANDOFF_DIR)/; done
	cp $(ECO_DIR)/7_eco.v $(HANDOFF_DIR)/$(DESIGN_TOP).v
	cp $(ECO_DIR)/7_eco_slow.spef $(HANDOFF_DIR)/$(DESIGN_TOP)_slow.spef
	cp $(ECO_DIR)/7_eco_fast.spef $(HANDOFF_DIR)/$(DESIGN_TOP)_fast.spef
	cp $(DESIGN_SDC) $(HANDOFF_DIR)/$(DESIGN_TOP).sdc
	python3 flow/pin_order.py --def $(ECO_DIR)/7_eco.def --out $(HANDOFF_DIR)/$(DESIGN_TOP)_pins.csv
	@echo "handoff: views in $(HANDOFF_DIR)"
	@ls $(HANDOFF_DIR)
