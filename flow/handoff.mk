# Hand-off views for the inter-prediction and decoder-top owners

HANDOFF_DIR ?= build/handoff

.PHONY: handoff
handoff: $(LAYOUT_DIR)/6_final.gds $(VIEW_DIR)/views.sha1
	@mkdir -p $(HANDOFF_DIR)
	cp $(LAYOUT_DIR)/6_final.gds $(HANDOFF_DIR)/$(DESIGN_TOP).gds
	cp $(VIEW_DIR)/$(DESIGN_TOP).lef $(HANDOFF_DIR)/$(DESIGN_TOP).lef
	for corner in $(VIEW_CORNERS); do cp $(VIEW_DIR)/$(DESIGN_TOP)_$$corner.lib $(HANDOFF_DIR)/; done
	cp $(LAYOUT_DIR)/6_final.v $(HANDOFF_DIR)/$(DESIGN_TOP).v
	cp $(LAYOUT_DIR)/6_final_slow.spef $(HANDOFF_DIR)/$(DESIGN_TOP)_slow.spef
	cp $(LAYOUT_DIR)/6_final_fast.spef $(HANDOFF_DIR)/$(DESIGN_TOP)_fast.spef
	cp $(DESIGN_SDC) $(HANDOFF_DIR)/$(DESIGN_TOP).sdc
	python3 flow/pin_order.py --def $(LAYOUT_DIR)/6_final.def --out $(HANDOFF_DIR)/$(DESIGN_TOP)_pins.csv
	@echo "handoff: views in $(HANDOFF_DIR)"
	@ls $(HANDOFF_DIR)
