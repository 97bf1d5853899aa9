# Stand-alone SDC per mode for the decoder-top owner
# flow/handoff_sdc.tcl measures the clock arrival on the hand-off netlist and parasitics with the project
# constraints, one session per mode at SS and FF; flow/handoff_sdc.py writes one SDC per mode that a timer reads
# alone, with every port budget as a plain number against the clock at the clk port.

HANDOFF_SDC_DIR ?= build/handoff_sdc
HANDOFF_SDC_FILES = $(HANDOFF_SDC_DIR)/dmvr_func.sdc $(HANDOFF_SDC_DIR)/dmvr_shift.sdc
HANDOFF_SDC_MODES = func shift
HANDOFF_SDC_REPORT ?= $(SIGNOFF_DIR)/dmvr_eco/report.json
HANDOFF_SPEF_DIR ?= $(SIGNOFF_DIR)/dmvr_eco/parasitics
HANDOFF_SDC_BROKEN_DIR = $(HANDOFF_SDC_DIR)/broken

# Each session runs on HANDOFF_SDC_THREADS threads, and at most four sessions run side by side.
HANDOFF_SDC_THREADS ?= 3
HANDOFF_SDC_STA = sta -no_init -no_splash -threads $(HANDOFF_SDC_THREADS) -exit

# Read the parasitics that are handed off, which are the ECO's whole sign-off run's own extraction
handoff_sdc_libs = $(if $(filter SS,$(1)),$(LATE_LIB_SLOW),$(if $(filter FF,$(1)),$(LATE_LIB_FAST),$(LATE_LIB_TYPICAL)))
handoff_sdc_spef = $(HANDOFF_SPEF_DIR)/$(1).spef

# One measuring session: $(call handoff_sdc_measure,MODE,CORNER)
handoff_sdc_measure = HANDOFF_MODE=$(1) HANDOFF_CORNER=$(2) HANDOFF_LIBS="$(call handoff_sdc_libs,$(2))" \
  HANDOFF_NETLIST=$(ECO_DIR)/7_eco.v HANDOFF_TOP=$(DESIGN_TOP) HANDOFF_SPEF=$(call handoff_sdc_spef,$(2)) \
  HANDOFF_PROJECT_SDC=$(DESIGN_SDC) $(HANDOFF_SDC_STA) flow/handoff_sdc.tcl

# One stand-alone session: $(call handoff_sdc_alone,MODE,CORNER,SDC)
handoff_sdc_alone = ALONE_MODE=$(1) ALONE_CORNER=$(2) ALONE_LIBS="$(call handoff_sdc_libs,$(2))" \
  ALONE_NETLIST=$(ECO_DIR)/7_eco.v ALONE_TOP=$(DESIGN_TOP) ALONE_SPEF=$(call handoff_sdc_spef,$(2)) \
  ALONE_SDC=$(3) $(HANDOFF_SDC_STA) tests/handoff_sdc/time_alone.tcl

# One session in the background: $(call handoff_sdc_session,LOG,COMMAND)
# A session that fails shows the end of its log; the wave fails once all its sessions have ended.
handoff_sdc_session = ( start=$$(date +%s); if $(2) > $(1) 2>&1; then echo "$(1): $$(( $$(date +%s) - start )) s"; \
  else tail -n 20 $(1); echo "$(1): FAIL"; exit 1; fi ) & pids="$$pids $$!";
handoff_sdc_wait = status=0; for pid in $$pids; do wait $$pid || status=1; done; [ $$status -eq 0 ]

# Measure at every corner in both modes, then write the two files
$(HANDOFF_SDC_DIR)/inputs.sha1: FORCE
	@for corner in SS TT FF; do test -f $(HANDOFF_SPEF_DIR)/$$corner.spef || \
	  { echo "handoff_sdc: FAIL  no $$corner parasitics in $(HANDOFF_SPEF_DIR); run the ECO's whole sign-off first"; exit 1; }; done
	$(call content_stamp,flow/handoff_sdc.tcl flow/handoff_sdc.py $(DESIGN_SDC) /opt/signoff/sdc.tcl $(ECO_DIR)/7_eco.v \
	  $(foreach corner,SS TT FF,$(call handoff_sdc_spef,$(corner))) $(LATE_LIB_SLOW) $(LATE_LIB_TYPICAL) $(LATE_LIB_FAST),$(DESIGN_TOP))

$(HANDOFF_SDC_FILES) &: $(HANDOFF_SDC_DIR)/inputs.sha1
	@rm -f $(HANDOFF_SDC_FILES) $(HANDOFF_SDC_DIR)/measure_*.log
	@echo "handoff_sdc: measuring the clock arrival, $(words $(HANDOFF_SDC_MODES) $(HANDOFF_SDC_MODES)) sessions"
	@pids=""; $(foreach mode,$(HANDOFF_SDC_MODES),$(foreach corner,SS FF,\
	  $(call handoff_sdc_session,$(HANDOFF_SDC_DIR)/measure_$(mode)_$(corner).log,$(call handoff_sdc_measure,$(mode),$(corner))))) \
	  $(handoff_sdc_wait)
	@pids=""; $(foreach mode,$(HANDOFF_SDC_MODES),\
	  $(call handoff_sdc_session,$(HANDOFF_SDC_DIR)/measure_$(mode)_TT.log,$(call handoff_sdc_measure,$(mode),TT))) \
	  $(handoff_sdc_wait)
	@grep -h '^handoff_sdc: .* arrival ' $(HANDOFF_SDC_DIR)/measure_*.log
	python3 flow/handoff_sdc.py --sdc $(DESIGN_SDC) --logs $(HANDOFF_SDC_DIR)/measure_*.log --out $(HANDOFF_SDC_DIR)

.PHONY: handoff-sdc handoff-sdc-check handoff-sdc-broken
handoff-sdc: $(HANDOFF_SDC_FILES)

# Time each file alone at SS, TT and FF, and compare with sign-off and with the project constraints
handoff-sdc-check: $(HANDOFF_SDC_FILES)
	@rm -rf $(HANDOFF_SDC_DIR)/alone
	@mkdir -p $(HANDOFF_SDC_DIR)/alone
	@echo "handoff_sdc: timing each file alone, $(words $(HANDOFF_SDC_MODES) $(HANDOFF_SDC_MODES) $(HANDOFF_SDC_MODES)) sessions"
	@pids=""; $(foreach mode,$(HANDOFF_SDC_MODES),$(foreach corner,SS FF,\
	  $(call handoff_sdc_session,$(HANDOFF_SDC_DIR)/alone/$(mode)_$(corner).log,\
	  $(call handoff_sdc_alone,$(mode),$(corner),$(HANDOFF_SDC_DIR)/dmvr_$(mode).sdc)))) $(handoff_sdc_wait)
	@pids=""; $(foreach mode,$(HANDOFF_SDC_MODES),\
	  $(call handoff_sdc_session,$(HANDOFF_SDC_DIR)/alone/$(mode)_TT.log,\
	  $(call handoff_sdc_alone,$(mode),TT,$(HANDOFF_SDC_DIR)/dmvr_$(mode).sdc))) $(handoff_sdc_wait)
	python3 tests/handoff_sdc/compare.py --report $(HANDOFF_SDC_REPORT) --measured $(HANDOFF_SDC_DIR) \
	  --timed $(HANDOFF_SDC_DIR)/alone --modes $(HANDOFF_SDC_MODES)

# Self-test: two spoiled copies of the functional file must fail on their own item: one without the reference
# port's input delays (unconstrained ends), one with the -max number of the worst input path's port 5 ps later.
HANDOFF_SDC_SPOILS = open:unconstrained moved:input_setup

handoff-sdc-broken: $(HANDOFF_SDC_FILES)
	@rm -rf $(HANDOFF_SDC_BROKEN_DIR)
	@mkdir -p $(HANDOFF_SDC_BROKEN_DIR)/open $(HANDOFF_SDC_BROKEN_DIR)/moved
	@python3 tests/handoff_sdc/compare.py --spoil $(HANDOFF_SDC_DIR)/dmvr_func.sdc --measured $(HANDOFF_SDC_DIR) \
	  --open $(HANDOFF_SDC_BROKEN_DIR)/open/dmvr_func.sdc --moved $(HANDOFF_SDC_BROKEN_DIR)/moved/dmvr_func.sdc
	@pids=""; $(foreach copy,open moved,$(foreach corner,SS FF,\
	  $(call handoff_sdc_session,$(HANDOFF_SDC_BROKEN_DIR)/$(copy)/func_$(corner).log,\
	  $(call handoff_sdc_alone,func,$(corner),$(HANDOFF_SDC_BROKEN_DIR)/$(copy)/dmvr_func.sdc)))) $(handoff_sdc_wait)
	@status=0; for spoil in $(HANDOFF_SDC_SPOILS); do \
	  copy=$${spoil%%:*}; item="$$(echo $${spoil#*:} | tr _ ' ') func"; log=$(HANDOFF_SDC_BROKEN_DIR)/$$copy.log; \
	  python3 tests/handoff_sdc/compare.py --report $(HANDOFF_SDC_REPORT) --measured $(HANDOFF_SDC_DIR) \
	    --timed $(HANDOFF_SDC_BROKEN_DIR)/$$copy --modes func --corners SS FF > $$log && passed=1 || passed=0; \
	  grep 'FAIL' $$log | sed "s/^/$$copy: /"; \
	  if [ $$passed = 1 ]; then echo "handoff_sdc: FAIL: the $$copy copy passed"; status=1; \
	  elif ! grep -q "^handoff_sdc: FAIL   $$item" $$log; then echo "handoff_sdc: FAIL: the $$copy copy passed $$item"; status=1; \
	  else echo "handoff_sdc: the $$copy copy failed on $$item, as it must"; fi; \
	done; \
	if [ $$status = 0 ]; then echo "handoff_sdc: PASS  both spoiled copies failed"; fi; exit $$status
