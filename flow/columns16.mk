# The unit at 16 lanes, built from a copy of the top whose COLUMNS default is 16

COLUMNS16_DIR ?= build/columns16
COLUMNS16_TOP = $(COLUMNS16_DIR)/$(DESIGN_TOP).sv
COLUMNS16_DESIGN = $(COLUMNS16_DIR)/design.json

# Write the copy of the top and a design file that names it
$(COLUMNS16_DIR)/sources.sha1: FORCE
	$(call content_stamp,rtl/$(DESIGN_TOP).sv $(DESIGN_JSON),)

$(COLUMNS16_TOP) $(COLUMNS16_DESIGN) &: $(COLUMNS16_DIR)/sources.sha1
	sed -E 's/^(  parameter int COLUMNS = )32$$/\116/' rtl/$(DESIGN_TOP).sv > $(COLUMNS16_TOP)
	@if cmp -s rtl/$(DESIGN_TOP).sv $(COLUMNS16_TOP); then \
	  echo "columns16: FAIL: no COLUMNS default of 32 found in rtl/$(DESIGN_TOP).sv"; rm $(COLUMNS16_TOP); exit 1; fi
	python3 -c 'import json, sys; design = json.load(open(sys.argv[1])); \
	  design["files"] = [sys.argv[3] if name == sys.argv[2] else name for name in design["files"]]; \
	  assert sys.argv[3] in design["files"]; json.dump(design, open(sys.argv[4], "w"), indent=2)' \
	  $(DESIGN_JSON) rtl/$(DESIGN_TOP).sv $(COLUMNS16_TOP) $(COLUMNS16_DESIGN)

# Synthesize, place and route the 16-lane unit
# The core is sized by the 52% rule from its own cell area, so the frozen outline is left out.
.PHONY: route-16 signoff-16
route-16: $(COLUMNS16_TOP) $(COLUMNS16_DESIGN)
	$(MAKE) --no-print-directory route route-picture DESIGN_JSON=$(COLUMNS16_DESIGN) SYNTH_DIR=$(COLUMNS16_DIR)/synth \
	  LAYOUT_NETLIST=$(COLUMNS16_DIR)/synth/$(DESIGN_TOP).v LAYOUT_DIR=$(COLUMNS16_DIR)/layout CORE_SITES= CORE_ROWS=

signoff-16: route-16
	signoff run signoff/dmvr16.toml --out $(SIGNOFF_DIR)/dmvr16
