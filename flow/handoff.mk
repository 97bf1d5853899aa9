# Hand-off views for the inter-prediction and decoder-top owners
# Every view comes from the ECO'd database at the late kit; the signed layout's own views stay under build/layout/views.

HANDOFF_DIR ?= build/handoff
HANDOFF_CORNERS = slow:SS typical:TT fast:FF

# The parasitics are those of the ECO's whole sign-off run, on which its verdict rests. The kit has one set of
# extraction rules, so the three corners' files hold the same extraction.

.PHONY: handoff
handoff: $(ECO_DIR)/7_eco.gds $(ECO_VIEWS) $(ECO_FILES) $(HANDOFF_SDC_FILES)
	python3 tests/check_views.py $(ECO_VIEW_DIR)
	@rm -rf $(HANDOFF_DIR) $(HANDOFF_DIR)_check
	@mkdir -p $(HANDOFF_DIR) $(HANDOFF_DIR)_check
	python3 tests/check_abstract.py --lef $(ECO_VIEW_DIR)/$(DESIGN_TOP).lef --def $(ECO_DIR)/7_eco.def --self-test $(HANDOFF_DIR)_check

# Copy the layout, abstract and netlist
	cp $(ECO_DIR)/7_eco.gds $(HANDOFF_DIR)/$(DESIGN_TOP).gds
	cp $(ECO_VIEW_DIR)/$(DESIGN_TOP).lef $(HANDOFF_DIR)/$(DESIGN_TOP).lef
	cp $(ECO_DIR)/7_eco.v $(HANDOFF_DIR)/$(DESIGN_TOP).v

# Copy the timing models and parasitics under the corners' names
	@$(foreach pair,$(HANDOFF_CORNERS),\
	  cp $(ECO_VIEW_DIR)/$(DESIGN_TOP)_$(word 1,$(subst :, ,$(pair))).lib $(HANDOFF_DIR)/$(DESIGN_TOP)_$(word 2,$(subst :, ,$(pair))).lib && \
	  cp $(HANDOFF_SPEF_DIR)/$(word 2,$(subst :, ,$(pair))).spef $(HANDOFF_DIR)/$(DESIGN_TOP)_$(word 2,$(subst :, ,$(pair))).spef && ) true

# Copy the stand-alone constraints of each mode
	cp $(HANDOFF_SDC_FILES) $(HANDOFF_DIR)/

# Write the pin order
	python3 flow/pin_order.py --def $(ECO_DIR)/7_eco.def --out $(HANDOFF_DIR)/$(DESIGN_TOP)_pins.csv
	@echo "handoff: views in $(HANDOFF_DIR)"
	@ls -l $(HANDOFF_DIR)
