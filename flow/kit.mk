# ASAP7 kit views

KIT_DIR ?= $(FLOW_HOME)/platforms/asap7
KIT_LIB_DIR ?= $(KIT_DIR)/lib/NLDM
KIT_COPY_DIR ?= build/kit

# Layout views
KIT_TECH_LEF ?= $(KIT_DIR)/lef/asap7_tech_1x_201209.lef
KIT_CELL_LEF ?= $(KIT_DIR)/lef/asap7sc7p5t_28_L_1x_220121a.lef \
                $(KIT_DIR)/lef/asap7sc7p5t_28_SL_1x_220121a.lef
KIT_MACRO_LEF ?= $(KIT_DIR)/lef/fakeram7_64x256.lef \
                 $(KIT_DIR)/lef/fakeram7_128x64.lef
KIT_GDS ?= $(KIT_DIR)/gds/asap7sc7p5t_28_L_220121a.gds \
           $(KIT_DIR)/gds/asap7sc7p5t_28_SL_220121a.gds
KIT_LAYER_MAP ?= $(KIT_DIR)/KLayout/asap7.lyt

# Parasitics
KIT_RC ?= $(KIT_DIR)/setRC.tcl
KIT_RCX ?= $(KIT_DIR)/rcx_patterns.rules

# Liberty sources, LVT first
KIT_CELL_GROUPS = AO_%_nldm_211120 INVBUF_%_nldm_220122 OA_%_nldm_211120 SIMPLE_%_nldm_211120 SEQ_%_nldm_220123
KIT_VT_TAGS = LVT SLVT
KIT_MACROS = fakeram7_64x256 fakeram7_128x64

kit_cell_libs = $(foreach vt,$(KIT_VT_TAGS),$(foreach group,$(KIT_CELL_GROUPS),\
  $(KIT_COPY_DIR)/asap7sc7p5t_$(subst %,$(vt)_$(1),$(group)).lib))
kit_macro_libs = $(foreach macro,$(KIT_MACROS),$(KIT_COPY_DIR)/$(macro).lib)

# Run-time copies, macros last
KIT_LIB_SLOW ?= $(call kit_cell_libs,SS) $(kit_macro_libs)
KIT_LIB_FAST ?= $(call kit_cell_libs,FF) $(kit_macro_libs)
KIT_LIB_TYPICAL ?= $(call kit_cell_libs,TT) $(kit_macro_libs)
KIT_LIBS = $(sort $(KIT_LIB_SLOW) $(KIT_LIB_FAST) $(KIT_LIB_TYPICAL))

export KIT_DIR KIT_TECH_LEF KIT_CELL_LEF KIT_MACRO_LEF KIT_GDS KIT_LAYER_MAP KIT_RC KIT_RCX
export KIT_LIB_SLOW KIT_LIB_FAST KIT_LIB_TYPICAL

# Record the source folder, so that a new KIT_DIR renews every copy
$(KIT_COPY_DIR)/source.txt: FORCE
	@mkdir -p $(@D)
	@echo "$(abspath $(KIT_LIB_DIR))" > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

# Decompress or copy each Liberty file
$(KIT_COPY_DIR)/%.lib: $(KIT_COPY_DIR)/source.txt
	@if [ -f $(KIT_LIB_DIR)/$*.lib.gz ]; then gzip -dc $(KIT_LIB_DIR)/$*.lib.gz > $@.tmp; \
	 else cp $(KIT_LIB_DIR)/$*.lib $@.tmp; fi
	@mv $@.tmp $@

.PHONY: kit FORCE
kit: $(KIT_LIBS)
FORCE:
