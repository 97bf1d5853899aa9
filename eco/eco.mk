# Late kit release and its ECO

LATE_KIT_DIR ?= build/late_kit
ECO_DIR ?= build/eco
ECO_START_DB ?= $(LAYOUT_DIR)/6_final.odb
CLEAN_DIRS += $(LATE_KIT_DIR) $(ECO_DIR)

# Late kit copies, with the macros' Liberty as it is
late_cell_libs = $(patsubst $(KIT_COPY_DIR)/%,$(LATE_KIT_DIR)/%,$(call kit_cell_libs,$(1)))
LATE_LIB_SLOW = $(call late_cell_libs,SS) $(kit_macro_libs)
LATE_LIB_FAST = $(call late_cell_libs,FF) $(kit_macro_libs)
LATE_LIB_TYPICAL = $(call late_cell_libs,TT) $(kit_macro_libs)
LATE_KIT_RC = $(LATE_KIT_DIR)/$(notdir $(KIT_RC))
LATE_KIT_RCX = $(LATE_KIT_DIR)/$(notdir $(KIT_RCX))
LATE_KIT_SOURCES = $(foreach corner,SS FF TT,$(call kit_cell_libs,$(corner)))
LATE_KIT_FILES = $(foreach corner,SS FF TT,$(call late_cell_libs,$(corner))) $(LATE_KIT_RC) $(LATE_KIT_RCX)

# The ECO's stages read the kit variables of the late kit. They are set on the command alone, so that
# a rebuild of the signed layout that the ECO starts from still reads the installed kit.
ECO_KIT_ENV = KIT_LIB_SLOW="$(LATE_LIB_SLOW)" KIT_LIB_FAST="$(LATE_LIB_FAST)" KIT_LIB_TYPICAL="$(LATE_LIB_TYPICAL)" \
  KIT_RC=$(LATE_KIT_RC) KIT_RCX=$(LATE_KIT_RCX) ECO_DIR=$(ECO_DIR) ECO_START_DB=$(ECO_START_DB)

# Apply the release to copies of the kit
$(LATE_KIT_DIR)/late_kit.sha1: $(LATE_KIT_SOURCES) FORCE
	$(call content_stamp,eco/late_kit.py $(LATE_KIT_SOURCES) $(KIT_TECH_LEF) $(KIT_RC) $(KIT_RCX),$(KIT_DIR))

$(LATE_KIT_FILES) &: $(LATE_KIT_DIR)/late_kit.sha1
	@echo "late_kit: applying the release to copies under $(LATE_KIT_DIR)"
	@python3 eco/late_kit.py --libs $(LATE_KIT_SOURCES) --tech-lef $(KIT_TECH_LEF) --rc $(KIT_RC) --rcx $(KIT_RCX) \
	  --out $(LATE_KIT_DIR)

# ECO on the signed layout
# Hold ends that miss with the coupling bounded (eco/eco.tcl) are padded to this margin, in ps, which
# leaves room for the wires of the new cells, which the repair only estimates.
XTALK_HOLD_MARGIN_PS ?= 3
ECO_FILES = $(addprefix $(ECO_DIR)/7_eco,.odb .def .v _pg.v _slow.spef _fast.spef)

$(ECO_DIR)/7_eco.sha1: $(ECO_START_DB) $(LATE_KIT_FILES) FORCE
	$(call content_stamp,eco/eco.tcl $(ECO_START_DB) $(DESIGN_SDC) $(LATE_KIT_FILES) $(kit_macro_libs),\
	  $(LAYOUT_TOOL) $(DONT_USE_CELLS) $(MAX_ROUTING_LAYER) $(THREAD_COUNT) $(ECO_START_DB) $(XTALK_HOLD_MARGIN_PS))

$(ECO_FILES) &: $(ECO_DIR)/7_eco.sha1
	@echo "eco: late kit ECO on $(ECO_START_DB), log in $(ECO_DIR)/7_eco.log"
	@start=$$(date +%s); $(ECO_KIT_ENV) XTALK_HOLD_MARGIN=$(XTALK_HOLD_MARGIN_PS) $(RUN_LAYOUT_STAGE) eco/eco.tcl $(ECO_DIR)/7_eco.log; \
	  echo "eco: took $$(( $$(date +%s) - start )) s"
	@grep -h '^eco: ' $(ECO_DIR)/7_eco.log

# Stream and report with the frozen flow's scripts
# Both read 6_final.odb and its parasitics from LAYOUT_DIR, which is a folder of links to the ECO's files.
ECO_FINAL_DIR = $(ECO_DIR)/final

$(ECO_FINAL_DIR)/links: $(ECO_FILES)
	@mkdir -p $(@D)
	@ln -sfn ../7_eco.odb $(@D)/6_final.odb
	@ln -sfn ../7_eco_slow.spef $(@D)/6_final_slow.spef
	@ln -sfn ../7_eco_fast.spef $(@D)/6_final_fast.spef
	@touch $@

$(ECO_DIR)/7_eco_gds.sha1: $(ECO_DIR)/7_eco.odb FORCE
	$(call content_stamp,flow/gds.tcl $(ECO_DIR)/7_eco.odb $(KIT_GDS) $(KIT_LAYER_MAP),$(LAYOUT_TOOL))

$(ECO_DIR)/7_eco.gds: $(ECO_DIR)/7_eco_gds.sha1 $(ECO_FINAL_DIR)/links
	@echo "eco: layout stream, log in $(ECO_DIR)/7_eco_gds.log"
	@LAYOUT_DIR=$(ECO_FINAL_DIR) $(RUN_LAYOUT_STAGE) flow/gds.tcl $(ECO_DIR)/7_eco_gds.log
	@mv $(ECO_FINAL_DIR)/6_final.gds $@

$(ECO_DIR)/7_eco_report.sha1: $(ECO_FILES) FORCE
	$(call content_stamp,flow/report_final.tcl $(ECO_FILES) $(DESIGN_SDC) $(LATE_LIB_SLOW) $(LATE_LIB_FAST),\
	  $(LAYOUT_TOOL) $(THREAD_COUNT))

$(ECO_FINAL_DIR)/reports/6_final.rpt: $(ECO_DIR)/7_eco_report.sha1 $(ECO_FINAL_DIR)/links
	@echo "eco: final report, log in $(ECO_DIR)/7_eco_report.log"
	@$(ECO_KIT_ENV) LAYOUT_DIR=$(ECO_FINAL_DIR) $(RUN_LAYOUT_STAGE) flow/report_final.tcl $(ECO_DIR)/7_eco_report.log
	@grep -h '^report: ' $(ECO_DIR)/7_eco_report.log

# Hand-off views of the ECO'd database at the late kit, each corner in a session of its own
ECO_VIEW_DIR = $(ECO_FINAL_DIR)/views

$(ECO_DIR)/7_eco_views.sha1: $(ECO_FILES) FORCE
	$(call content_stamp,flow/views.tcl $(ECO_FILES) $(DESIGN_SDC) $(LATE_KIT_FILES) $(kit_macro_libs),\
	  $(LAYOUT_TOOL) $(DESIGN_TOP))

$(ECO_VIEW_DIR)/$(DESIGN_TOP).lef: $(ECO_DIR)/7_eco_views.sha1 $(ECO_FINAL_DIR)/links
	@echo "eco: abstract, log in $(ECO_DIR)/7_eco_views_lef.log"
	@VIEW_CORNER=lef LAYOUT_DIR=$(ECO_FINAL_DIR) $(RUN_LAYOUT_STAGE) flow/views.tcl $(ECO_DIR)/7_eco_views_lef.log

$(ECO_VIEW_DIR)/$(DESIGN_TOP)_%.lib: $(ECO_DIR)/7_eco_views.sha1 $(ECO_FINAL_DIR)/links
	@echo "eco: $* timing model, log in $(ECO_DIR)/7_eco_views_$*.log"
	@VIEW_CORNER=$* $(ECO_KIT_ENV) LAYOUT_DIR=$(ECO_FINAL_DIR) $(RUN_LAYOUT_STAGE) flow/views.tcl $(ECO_DIR)/7_eco_views_$*.log

ECO_VIEWS = $(ECO_VIEW_DIR)/$(DESIGN_TOP).lef $(foreach corner,$(VIEW_CORNERS),$(ECO_VIEW_DIR)/$(DESIGN_TOP)_$(corner).lib)

# Banned cells before and after, outline, pins and macros against the signed layout with the changed cells counted,
# the clock tree against the specification, and the timing views
# The check judges what is built and starts no stage, as the other checks do.
eco-check:
	python3 eco/check_banned.py --self-test $(LAYOUT_DIR)/6_final.def $(ECO_DIR)/7_eco.def $(ECO_DIR)/7_eco.v
	python3 eco/check_frozen.py --self-test $(LAYOUT_DIR)/6_final.def $(ECO_DIR)/7_eco.def
	python3 tests/check_views.py --self-test $(ECO_VIEW_DIR)
	python3 tests/check_clock.py --self-test --sdc $(DESIGN_SDC) --period $(CLOCK_PERIOD_PS) --report $(ECO_FINAL_DIR)/reports/6_final.rpt --spec doc/specification.rst \
	  --max-skew $(CLOCK_MAX_SKEW_PS) --max-insertion $(CLOCK_MAX_INSERTION_PS)

eco-signoff:
	signoff run signoff/dmvr_eco.toml --out $(SIGNOFF_DIR)/dmvr_eco

.PHONY: late-kit eco eco-gds eco-report eco-views eco-check eco-signoff
late-kit: $(LATE_KIT_FILES)
eco: $(ECO_FILES)
eco-gds: $(ECO_DIR)/7_eco.gds
eco-report: $(ECO_FINAL_DIR)/reports/6_final.rpt
eco-views: $(ECO_VIEWS)
