# Layout stages, clock tree to hand-off views

LAYOUT_DIR ?= build/layout
export LAYOUT_DIR
ROUTE_REPORTS = $(LAYOUT_DIR)/reports
VIEW_DIR = $(LAYOUT_DIR)/views
VIEW_CORNERS = slow fast typical

ROUTE_TIMING_FILES = $(DESIGN_SDC) $(KIT_LIB_SLOW) $(KIT_LIB_FAST) $(KIT_RC)
ROUTE_SETTINGS = $(LAYOUT_TOOL) $(DONT_USE_CELLS) $(MAX_ROUTING_LAYER) $(CLOCK_PORT) $(THREAD_COUNT) \
  $(KIT_LIB_SLOW) $(KIT_LIB_FAST)

# Stage: $(call route_stage,SCRIPT,NAME) runs the script and prints its own summary lines
define route_stage
@mkdir -p $(ROUTE_REPORTS)
@echo "layout: $(2), log in $(LAYOUT_DIR)/$(2).log"
@start=$$(date +%s); $(RUN_LAYOUT_STAGE) $(1) $(LAYOUT_DIR)/$(2).log; \
  echo "layout: $(2) took $$(( $$(date +%s) - start )) s"
@grep -h -E '^(cts|global_route|detail_route|finish|report|views): ' $(LAYOUT_DIR)/$(2).log || true
endef

# Clock tree, macro branch and repair at both corners
$(LAYOUT_DIR)/5_1_cts.sha1: $(LAYOUT_DIR)/4_dpl.odb $(KIT_LIB_SLOW) $(KIT_LIB_FAST) FORCE
	$(call content_stamp,flow/cts.tcl $(LAYOUT_DIR)/4_dpl.odb $(ROUTE_TIMING_FILES),$(ROUTE_SETTINGS))

$(LAYOUT_DIR)/5_1_cts.odb $(LAYOUT_DIR)/5_1_cts.def &: $(LAYOUT_DIR)/5_1_cts.sha1
	$(call route_stage,flow/cts.tcl,5_1_cts)

# Global route, repair and antennas
$(LAYOUT_DIR)/5_2_grt.sha1: $(LAYOUT_DIR)/5_1_cts.odb FORCE
	$(call content_stamp,flow/global_route.tcl $(LAYOUT_DIR)/5_1_cts.odb $(ROUTE_TIMING_FILES),$(ROUTE_SETTINGS))

$(LAYOUT_DIR)/5_2_grt.odb: $(LAYOUT_DIR)/5_2_grt.sha1
	$(call route_stage,flow/global_route.tcl,5_2_grt)

# Detailed route
$(LAYOUT_DIR)/5_3_route.sha1: $(LAYOUT_DIR)/5_2_grt.odb FORCE
	$(call content_stamp,flow/detail_route.tcl $(LAYOUT_DIR)/5_2_grt.odb $(ROUTE_TIMING_FILES),$(ROUTE_SETTINGS))

$(LAYOUT_DIR)/5_3_route.odb: $(LAYOUT_DIR)/5_3_route.sha1
	$(call route_stage,flow/detail_route.tcl,5_3_route)

# Fill, supplies, final database, netlist and parasitics
FINAL_FILES = $(addprefix $(LAYOUT_DIR)/6_final,.odb .def .v _pg.v _slow.spef _fast.spef)

$(LAYOUT_DIR)/6_final.sha1: $(LAYOUT_DIR)/5_3_route.odb FORCE
	$(call content_stamp,flow/finish.tcl $(LAYOUT_DIR)/5_3_route.odb $(ROUTE_TIMING_FILES) $(KIT_RCX),$(ROUTE_SETTINGS))

$(FINAL_FILES) &: $(LAYOUT_DIR)/6_final.sha1
	$(call route_stage,flow/finish.tcl,6_final)

# Layout stream
$(LAYOUT_DIR)/6_final_gds.sha1: $(LAYOUT_DIR)/6_final.odb FORCE
	$(call content_stamp,flow/gds.tcl $(LAYOUT_DIR)/6_final.odb $(KIT_GDS) $(KIT_LAYER_MAP),$(LAYOUT_TOOL))

$(LAYOUT_DIR)/6_final.gds: $(LAYOUT_DIR)/6_final_gds.sha1
	$(call route_stage,flow/gds.tcl,6_final_gds)

# Final report at both corners
$(LAYOUT_DIR)/6_report.sha1: $(LAYOUT_DIR)/6_final.odb $(LAYOUT_DIR)/6_final_slow.spef $(LAYOUT_DIR)/6_final_fast.spef FORCE
	$(call content_stamp,flow/report_final.tcl $(FINAL_FILES) $(ROUTE_TIMING_FILES),$(ROUTE_SETTINGS))

$(ROUTE_REPORTS)/6_final.rpt: $(LAYOUT_DIR)/6_report.sha1
	$(call route_stage,flow/report_final.tcl,6_report)

# Clock tree against the specification
# The specification gives the macro lead but no skew or insertion figure, so these two are the flow's own.
CLOCK_MAX_SKEW_PS ?= 40
CLOCK_MAX_INSERTION_PS ?= 400

.PHONY: route-check-clock
route-check-clock: $(ROUTE_REPORTS)/6_final.rpt
	python3 tests/check_clock.py --self-test --sdc $(DESIGN_SDC) --period $(CLOCK_PERIOD_PS) --report $< --spec doc/specification.rst \
	  --max-skew $(CLOCK_MAX_SKEW_PS) --max-insertion $(CLOCK_MAX_INSERTION_PS)

# Hand-off views, each corner in a session of its own
$(VIEW_DIR)/views.sha1: $(LAYOUT_DIR)/6_final.odb $(LAYOUT_DIR)/6_final_slow.spef $(KIT_LIB_SLOW) $(KIT_LIB_FAST) $(KIT_LIB_TYPICAL) FORCE
	$(call content_stamp,flow/views.tcl $(LAYOUT_DIR)/6_final.odb $(LAYOUT_DIR)/6_final_slow.spef $(DESIGN_SDC) \
	  $(KIT_LIB_SLOW) $(KIT_LIB_FAST) $(KIT_LIB_TYPICAL),$(LAYOUT_TOOL) $(DESIGN_TOP))

$(VIEW_DIR)/$(DESIGN_TOP).lef: $(VIEW_DIR)/views.sha1
	$(call route_stage,flow/views.tcl,views_lef)
$(VIEW_DIR)/$(DESIGN_TOP).lef: export VIEW_CORNER = lef

$(VIEW_DIR)/$(DESIGN_TOP)_%.lib: $(VIEW_DIR)/views.sha1 $(KIT_LIB_TYPICAL)
	$(call route_stage,flow/views.tcl,views_$*)
$(VIEW_DIR)/$(DESIGN_TOP)_%.lib: export VIEW_CORNER = $*

.PHONY: route route-cts route-global route-detail route-finish route-gds route-report route-views
route-cts: $(LAYOUT_DIR)/5_1_cts.odb
route-global: $(LAYOUT_DIR)/5_2_grt.odb
route-detail: $(LAYOUT_DIR)/5_3_route.odb
route-finish: $(LAYOUT_DIR)/6_final.odb
route-gds: $(LAYOUT_DIR)/6_final.gds
route-report: $(ROUTE_REPORTS)/6_final.rpt
route-views: $(VIEW_DIR)/$(DESIGN_TOP).lef $(foreach corner,$(VIEW_CORNERS),$(VIEW_DIR)/$(DESIGN_TOP)_$(corner).lib)
route: route-gds route-report route-views route-check-clock

# Picture of the routed layout
$(LAYOUT_DIR)/6_final.png: $(LAYOUT_DIR)/6_final.def flow/picture.tcl
	@PICTURE_DEF=$< PICTURE_PNG=$(LAYOUT_DIR)/6_final_full.png $(RUN_LAYOUT_PICTURE) flow/picture.tcl \
	  > $(LAYOUT_DIR)/6_final_picture.log 2>&1 || { tail -n 20 $(LAYOUT_DIR)/6_final_picture.log; exit 1; }
	@sh -c '$(SHRINK_PICTURE)' $(LAYOUT_DIR)/6_final_full.png $@
	@echo "layout: picture $@"

.PHONY: route-picture
route-picture: $(LAYOUT_DIR)/6_final.png
