# Layout stages, floorplan to detailed placement

LAYOUT_DIR ?= build/layout
LAYOUT_NETLIST ?= build/synth/$(DESIGN_TOP).v
PLACE_DENSITY ?= 0.60
export LAYOUT_DIR LAYOUT_NETLIST PLACE_DENSITY
CLEAN_DIRS += $(LAYOUT_DIR)

# Pictures are drawn from the DEF in a separate session, since the stage databases are the router's own
# format, and kept small in 16 colors.
RUN_LAYOUT_PICTURE ?= QT_QPA_PLATFORM=offscreen openroad -no_init -no_splash -exit
SHRINK_PICTURE ?= convert "$$0" -colors 16 -define png:exclude-chunks=date,time "PNG8:$$1"

LAYOUT_KIT_FILES = $(KIT_TECH_LEF) $(KIT_CELL_LEF) $(KIT_MACRO_LEF) $(KIT_DIR)/openRoad/make_tracks.tcl
LAYOUT_TIMING_FILES = $(DESIGN_SDC) $(KIT_LIB_SLOW) $(KIT_RC)

# Stage: $(call layout_stage,SCRIPT,NAME) runs the script and prints its own summary lines
define layout_stage
@echo "layout: $(2), log in $(LAYOUT_DIR)/$(2).log"
@$(RUN_LAYOUT_STAGE) $(1) $(LAYOUT_DIR)/$(2).log
@grep -h -E '^(floorplan|pins|scan_swap|scan_stitch|report): |GRT-9041' $(LAYOUT_DIR)/$(2).log || true
endef

# Floorplan: die, rows, macros, keep-outs and taps
$(LAYOUT_DIR)/1_floorplan.sha1: $(LAYOUT_NETLIST) FORCE
	$(call content_stamp,flow/floorplan.tcl $(LAYOUT_NETLIST) $(LAYOUT_KIT_FILES),\
	  $(DESIGN_TOP) $(PLACE_SITE) $(CORE_UTILIZATION) $(CORE_ASPECT_RATIO) $(CORE_SITES) $(CORE_ROWS))

$(LAYOUT_DIR)/1_floorplan.odb $(LAYOUT_DIR)/1_floorplan.def &: $(LAYOUT_DIR)/1_floorplan.sha1
	$(call layout_stage,flow/floorplan.tcl,1_floorplan)

# Pins on the west edge
$(LAYOUT_DIR)/2_1_pins.sha1: $(LAYOUT_DIR)/1_floorplan.odb FORCE
	$(call content_stamp,flow/pins.tcl $(LAYOUT_DIR)/1_floorplan.odb,$(PIN_LAYERS))

$(LAYOUT_DIR)/2_1_pins.odb $(LAYOUT_DIR)/2_1_pins.def &: $(LAYOUT_DIR)/2_1_pins.sha1
	$(call layout_stage,flow/pins.tcl,2_1_pins)

# Power grid
$(LAYOUT_DIR)/2_pdn.sha1: $(LAYOUT_DIR)/2_1_pins.odb FORCE
	$(call content_stamp,flow/pdn.tcl $(LAYOUT_DIR)/2_1_pins.odb,)

$(LAYOUT_DIR)/2_pdn.odb $(LAYOUT_DIR)/2_pdn.def &: $(LAYOUT_DIR)/2_pdn.sha1
	$(call layout_stage,flow/pdn.tcl,2_pdn)

# Scan flops
$(LAYOUT_DIR)/3_1_scan.sha1: $(LAYOUT_DIR)/2_pdn.odb FORCE
	$(call content_stamp,flow/scan_swap.tcl $(LAYOUT_DIR)/2_pdn.odb,$(SCAN_FLOP_FROM) $(SCAN_FLOP_TO))

$(LAYOUT_DIR)/3_1_scan.odb $(LAYOUT_DIR)/3_1_scan.def &: $(LAYOUT_DIR)/3_1_scan.sha1
	$(call layout_stage,flow/scan_swap.tcl,3_1_scan)

# Global placement
$(LAYOUT_DIR)/3_2_place.sha1: $(LAYOUT_DIR)/3_1_scan.odb $(KIT_LIB_SLOW) FORCE
	$(call content_stamp,flow/global_place.tcl $(LAYOUT_DIR)/3_1_scan.odb $(LAYOUT_TIMING_FILES),\
	  $(PLACE_DENSITY) $(DONT_USE_CELLS) $(MIN_ROUTING_LAYER) $(MAX_ROUTING_LAYER) $(KIT_LIB_SLOW))

$(LAYOUT_DIR)/3_2_place.odb $(LAYOUT_DIR)/3_2_place.def &: $(LAYOUT_DIR)/3_2_place.sha1
	$(call layout_stage,flow/global_place.tcl,3_2_place)

# Scan chains by location
$(LAYOUT_DIR)/3_gpl.sha1: $(LAYOUT_DIR)/3_2_place.odb FORCE
	$(call content_stamp,flow/scan_stitch.tcl $(LAYOUT_DIR)/3_2_place.odb,$(SCAN_CHAINS) $(SCAN_FLOP_TO))

$(LAYOUT_DIR)/3_gpl.odb $(LAYOUT_DIR)/3_gpl.def &: $(LAYOUT_DIR)/3_gpl.sha1
	$(call layout_stage,flow/scan_stitch.tcl,3_gpl)

# Repair and legalization
$(LAYOUT_DIR)/4_dpl.sha1: $(LAYOUT_DIR)/3_gpl.odb $(KIT_LIB_SLOW) FORCE
	$(call content_stamp,flow/detail_place.tcl $(LAYOUT_DIR)/3_gpl.odb $(LAYOUT_TIMING_FILES),\
	  $(DONT_USE_CELLS) $(MIN_ROUTING_LAYER) $(MAX_ROUTING_LAYER) $(KIT_LIB_SLOW))

$(LAYOUT_DIR)/4_dpl.odb $(LAYOUT_DIR)/4_dpl.def &: $(LAYOUT_DIR)/4_dpl.sha1
	$(call layout_stage,flow/detail_place.tcl,4_dpl)

# Timing, area and congestion of the placement
$(LAYOUT_DIR)/4_dpl_report.sha1: $(LAYOUT_DIR)/4_dpl.odb FORCE
	$(call content_stamp,flow/report_timing.tcl $(LAYOUT_DIR)/4_dpl.odb $(LAYOUT_TIMING_FILES),\
	  $(MIN_ROUTING_LAYER) $(MAX_ROUTING_LAYER) $(KIT_LIB_SLOW))

$(LAYOUT_DIR)/4_dpl_report.log: $(LAYOUT_DIR)/4_dpl_report.sha1
	$(call layout_stage,flow/report_timing.tcl,4_dpl_report)

# Picture of the placement
$(LAYOUT_DIR)/4_dpl.png: $(LAYOUT_DIR)/4_dpl.def flow/picture.tcl
	@PICTURE_DEF=$< PICTURE_PNG=$(LAYOUT_DIR)/4_dpl_full.png $(RUN_LAYOUT_PICTURE) flow/picture.tcl \
	  > $(LAYOUT_DIR)/4_dpl_picture.log 2>&1 || { tail -n 20 $(LAYOUT_DIR)/4_dpl_picture.log; exit 1; }
	@sh -c '$(SHRINK_PICTURE)' $(LAYOUT_DIR)/4_dpl_full.png $@
	@echo "layout: picture $@"

.PHONY: layout layout-floorplan layout-pins layout-pdn layout-scan-swap layout-global-place layout-scan-stitch \
  layout-detail-place layout-report layout-picture layout-check
layout-floorplan: $(LAYOUT_DIR)/1_floorplan.odb
layout-pins: $(LAYOUT_DIR)/2_1_pins.odb
layout-pdn: $(LAYOUT_DIR)/2_pdn.odb
layout-scan-swap: $(LAYOUT_DIR)/3_1_scan.odb
layout-global-place: $(LAYOUT_DIR)/3_2_place.odb
layout-scan-stitch: $(LAYOUT_DIR)/3_gpl.odb
layout-detail-place: $(LAYOUT_DIR)/4_dpl.odb
layout-report: $(LAYOUT_DIR)/4_dpl_report.log
layout-picture: $(LAYOUT_DIR)/4_dpl.png

# Floorplan and scan targets, held against the placed DEF. The check judges what is built and starts
# no stage, as the other checks do.
CHECK_FLOORPLAN = python3 tests/check_floorplan.py --self-test --def $(LAYOUT_DIR)/4_dpl.def \
  --floorplan-def $(LAYOUT_DIR)/1_floorplan.def --config flow/config.mk --layout-make flow/layout.mk \
  --lef $(KIT_TECH_LEF) $(KIT_CELL_LEF) $(KIT_MACRO_LEF)

layout-check:
	$(CHECK_FLOORPLAN)

layout: layout-report layout-picture
	$(CHECK_FLOORPLAN)
