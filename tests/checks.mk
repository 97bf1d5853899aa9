# Own checks of the built design

CHECK_DIR ?= build/checks
CHECK_VIEWS = views/ICGx2_ASAP7_75t_L.v views/fakeram7_64x256.v views/fakeram7_128x64.v

# These judge the files that the flow has built and make none of them, as sign-off does, so that
# a check never starts a layout run.

# Scan shift through every chain of the routed netlist
SCAN_DIR ?= build/scan_shift
SCAN_NETLIST ?= $(LAYOUT_DIR)/6_final.v
SCAN_STITCH_LOG ?= $(LAYOUT_DIR)/3_gpl.log
SCAN_MARGIN ?= 16

# Scan shift: $(call scan_shift,NETLIST,FOLDER) builds the cell models and the chain table and runs
# the testbench, with the exit status of the run
define scan_shift
mkdir -p $(2) && \
python3 tests/scan_shift/cell_models.py --netlist $(1) --lib $(KIT_LIB_SLOW) --view $(CHECK_VIEWS) \
  --out $(2)/cells.v && \
python3 tests/scan_shift/chain_table.py --stitch-log $(SCAN_STITCH_LOG) --netlist $(1) --chains $(SCAN_CHAINS) \
  --out $(2)/chains.hex && \
echo "scan_shift: simulating $(1), log in $(2)/run.log" && \
{ status=0; $(RUN_SIM_CHECK) scan_shift_tb $(2)/run.log tests/scan_shift/scan_shift_tb.sv $(2)/cells.v \
  $(CHECK_VIEWS) $(1) +chains=$(2)/chains.hex +margin=$(SCAN_MARGIN) +period_ps=$(SHIFT_PERIOD_PS) || status=$$?; \
  grep -E '^scan_shift: |FATAL|ERROR' $(2)/run.log || true; \
  [ $$status -eq 0 ] && grep -q '^scan_shift: PASS$$' $(2)/run.log; }
endef

.PHONY: scan-shift scan-shift-broken
scan-shift: $(KIT_LIB_SLOW)
	@$(call scan_shift,$(SCAN_NETLIST),$(SCAN_DIR))

# Bad input: a copy of the netlist with one flop taken out of its chain must fail
scan-shift-broken: $(KIT_LIB_SLOW)
	@mkdir -p $(SCAN_DIR)/broken
	@python3 tests/scan_shift/break_chain.py $(SCAN_NETLIST) $(SCAN_DIR)/broken/$(notdir $(SCAN_NETLIST))
	@if ( $(call scan_shift,$(SCAN_DIR)/broken/$(notdir $(SCAN_NETLIST)),$(SCAN_DIR)/broken) ) > $(SCAN_DIR)/broken.log; \
	 then cat $(SCAN_DIR)/broken.log; echo "scan_shift: FAIL: the broken chain passed"; exit 1; fi
	@grep -E '^scan_shift: (FAIL  chain|  chain .* behaves)' $(SCAN_DIR)/broken.log
	@grep -q '^scan_shift: FAIL  chain' $(SCAN_DIR)/broken.log
	@echo "scan_shift: the broken chain fails, as it must"

# Four-state run of the RTL from X through reset and one case
XCHECK_DIR ?= build/xcheck
XCHECK_CASE ?= tests/cases/reset_post
XCHECK_RTL ?= $(RTL_FILES)

# X check: $(call xcheck,RTL_FILES,FOLDER), with the exit status of the run
# Assertions are left out because they see the X state before the reset has reached them, which the
# two-state testbench runs never show. Those runs hold the assertions.
define xcheck
mkdir -p $(2) && \
echo "xcheck: simulating $(words $(1)) RTL files from X, log in $(2)/run.log" && \
{ status=0; $(RUN_SIM_CHECK) xcheck_tb $(2)/run.log $(SIM_NO_ASSERTIONS) tests/xcheck/xcheck_tb.sv $(CHECK_VIEWS) $(1) \
  +case=$(XCHECK_CASE) +period_ps=$(CLOCK_PERIOD_PS) || status=$$?; \
  grep -E '^xcheck: |FATAL|ERROR' $(2)/run.log | head -n 40 || true; \
  [ $$status -eq 0 ] && grep -q '^xcheck: PASS$$' $(2)/run.log; }
endef

.PHONY: xcheck xcheck-broken
xcheck:
	@$(call xcheck,$(XCHECK_RTL),$(XCHECK_DIR))

# Bad input: the vector output's holding register without its reset must fail
XCHECK_BROKEN_FILE = rtl/dmvr_vector_out.sv
XCHECK_BROKEN_EDIT = s/if \(reset\) begin\s+held_valid_q <= 1.b0;\s+end else begin\s+(held_valid_q <= \w+;)\s+end/$$1/
xcheck-broken:
	@mkdir -p $(XCHECK_DIR)/broken
	@perl -0pe '$(XCHECK_BROKEN_EDIT)' $(XCHECK_BROKEN_FILE) > $(XCHECK_DIR)/broken/$(notdir $(XCHECK_BROKEN_FILE))
	@if cmp -s $(XCHECK_BROKEN_FILE) $(XCHECK_DIR)/broken/$(notdir $(XCHECK_BROKEN_FILE)); then \
	  echo "xcheck: FAIL: no reset term of held_valid_q found in $(XCHECK_BROKEN_FILE)"; exit 1; fi
	@echo "xcheck: reset of held_valid_q removed in $(XCHECK_DIR)/broken/$(notdir $(XCHECK_BROKEN_FILE))"
	@if ( $(call xcheck,$(patsubst $(XCHECK_BROKEN_FILE),$(XCHECK_DIR)/broken/$(notdir $(XCHECK_BROKEN_FILE)),\
	  $(XCHECK_RTL)),$(XCHECK_DIR)/broken) ) > $(XCHECK_DIR)/broken.log; \
	 then cat $(XCHECK_DIR)/broken.log; echo "xcheck: FAIL: the copy without a reset passed"; exit 1; fi
	@grep -E '^xcheck:   edge' $(XCHECK_DIR)/broken.log | head -n 3
	@echo "xcheck: the copy without a reset fails, as it must"

# Four-state run of the routed netlist
# The RTL's four-state run takes an unknown case selector into the default branch, which clears an unknown
# state that gates would keep, so a register left without its reset can pass there. The same testbench
# therefore also runs on the routed netlist, with cell models from Liberty, in functional mode: once with
# transfers from the first edge after reset, and once with the streams idle for a while first.
XCHECK_GATES_DIR ?= $(CHECK_DIR)/xcheck_gates

# Gate-level X check: $(call xcheck_gates,NETLIST,FOLDER,PLUSARGS), with the exit status of the run
define xcheck_gates
mkdir -p $(2) && \
python3 tests/scan_shift/cell_models.py --netlist $(1) --lib $(KIT_LIB_SLOW) --view $(CHECK_VIEWS) --out $(2)/cells.v && \
echo "xcheck_gates: simulating $(1) from X, log in $(2)/run.log" && \
{ status=0; $(RUN_SIM_CHECK) xcheck_tb $(2)/run.log $(SIM_NO_ASSERTIONS) tests/xcheck/xcheck_tb.sv $(2)/cells.v \
  $(CHECK_VIEWS) $(1) +case=$(XCHECK_CASE) +period_ps=$(CLOCK_PERIOD_PS) +gates $(3) || status=$$?; \
  grep -E '^xcheck: |FATAL|ERROR' $(2)/run.log | head -n 40 || true; \
  [ $$status -eq 0 ] && grep -q '^xcheck: PASS$$' $(2)/run.log; }
endef

.PHONY: xcheck-gates xcheck-gates-broken
XCHECK_IDLE_CYCLES ?= 32
xcheck-gates: $(KIT_LIB_SLOW)
	@$(call xcheck_gates,$(SCAN_NETLIST),$(XCHECK_GATES_DIR))
	@echo "xcheck_gates: again with the streams idle for $(XCHECK_IDLE_CYCLES) edges after reset"
	@$(call xcheck_gates,$(SCAN_NETLIST),$(XCHECK_GATES_DIR)/idle,+idle=$(XCHECK_IDLE_CYCLES))

# Bad input: the netlist synthesized from a copy of the RTL whose search state register has no reset must
# fail here, although the RTL's four-state run passes that copy
XCHECK_GATES_BROKEN_FILE = rtl/dmvr_search.sv
XCHECK_GATES_BROKEN_EDIT = s/^      state_q <= STATE_IDLE;$$/      state_q <= state_q;/
XCHECK_GATES_BROKEN_DIR = $(XCHECK_GATES_DIR)/broken
xcheck-gates-broken: $(KIT_LIB_SLOW)
	@mkdir -p $(XCHECK_GATES_BROKEN_DIR)/rtl
	@sed -E '$(XCHECK_GATES_BROKEN_EDIT)' $(XCHECK_GATES_BROKEN_FILE) \
	  > $(XCHECK_GATES_BROKEN_DIR)/rtl/$(notdir $(XCHECK_GATES_BROKEN_FILE))
	@test "$$(diff $(XCHECK_GATES_BROKEN_FILE) $(XCHECK_GATES_BROKEN_DIR)/rtl/$(notdir $(XCHECK_GATES_BROKEN_FILE)) | grep -c '^>')" = 1 \
	  || { echo "xcheck_gates: FAIL: the reset of state_q was not found once in $(XCHECK_GATES_BROKEN_FILE)"; exit 1; }
	@echo "xcheck_gates: reset of state_q removed in $(XCHECK_GATES_BROKEN_DIR)/rtl/$(notdir $(XCHECK_GATES_BROKEN_FILE))"
	@$(MAKE) --no-print-directory $(XCHECK_GATES_BROKEN_DIR)/synth/$(DESIGN_TOP).v SYNTH_DIR=$(XCHECK_GATES_BROKEN_DIR)/synth \
	  RTL_FILES="$(patsubst $(XCHECK_GATES_BROKEN_FILE),$(XCHECK_GATES_BROKEN_DIR)/rtl/$(notdir $(XCHECK_GATES_BROKEN_FILE)),$(RTL_FILES))"
	@if ( $(call xcheck_gates,$(XCHECK_GATES_BROKEN_DIR)/synth/$(DESIGN_TOP).v,$(XCHECK_GATES_BROKEN_DIR)) ) \
	  > $(XCHECK_GATES_BROKEN_DIR)/check.log; then \
	  cat $(XCHECK_GATES_BROKEN_DIR)/check.log; echo "xcheck_gates: FAIL: the netlist without the reset passed"; exit 1; fi
	@grep -E '^xcheck:   edge' $(XCHECK_GATES_BROKEN_DIR)/check.log | head -n 3
	@echo "xcheck_gates: the netlist without the reset fails, as it must"

# Bench at 16 lanes. It builds the bench's sources with the top replaced by a copy whose COLUMNS
# default is BENCH_16_COLUMNS, and runs every bench run on it. Another count, such as 24, must fail
# on the lane-count assertion.
BENCH_16_DIR ?= build/bench16
BENCH_16_COLUMNS ?= 16
BENCH_16_TOP = rtl/dmvr.sv
BENCH_16_COPY = $(BENCH_16_DIR)/$(notdir $(BENCH_16_TOP))

.PHONY: bench-16
bench-16:
	@mkdir -p $(BENCH_16_DIR)
	@sed -E 's/^(  parameter int COLUMNS = )32$$/\1$(BENCH_16_COLUMNS)/' $(BENCH_16_TOP) > $(BENCH_16_COPY).new
	@if cmp -s $(BENCH_16_TOP) $(BENCH_16_COPY).new; then \
	  echo "bench-16: FAIL: the copy of $(BENCH_16_TOP) is unchanged, no COLUMNS default of 32 was replaced"; exit 1; fi
	@if cmp -s $(BENCH_16_COPY).new $(BENCH_16_COPY); then rm $(BENCH_16_COPY).new; else mv $(BENCH_16_COPY).new $(BENCH_16_COPY); fi
	@echo "bench-16: COLUMNS = $(BENCH_16_COLUMNS) in $(BENCH_16_COPY)"
	@$(MAKE) --no-print-directory bench BENCH_DIR=$(BENCH_16_DIR) \
	  BENCH_SOURCES="$(patsubst $(BENCH_16_TOP),$(BENCH_16_COPY),$(BENCH_SOURCES))"

# Layout targets that sign-off does not measure, and the clock check on the same figures
.PHONY: check-targets
check-targets:
	python3 tests/check_targets.py --self-test --report $(LAYOUT_DIR)/6_report.log \
	  --floorplan-log $(LAYOUT_DIR)/1_floorplan.log --spec doc/specification.rst --work $(CHECK_DIR)/targets \
	  --max-skew $(CLOCK_MAX_SKEW_PS) --max-insertion $(CLOCK_MAX_INSERTION_PS) --sdc $(DESIGN_SDC) --period $(CLOCK_PERIOD_PS)

# Timing views of the signed layout, each from its own corner and without driving cells
.PHONY: check-views
check-views:
	python3 tests/check_views.py --self-test $(VIEW_DIR)

# Timing models against the netlist view
# A harness puts a register beyond every port of the ECO'd block, and each corner and mode is timed in a
# session of its own, once with the block's timing model and once with its netlist and parasitics. The model
# may show at most MODEL_TIMING_ALLOW ps more slack than the netlist view at any port, in setup or in hold,
# which is the hold margin that doc/integration.rst asks the top to keep at the block's ports. The models
# are written in functional mode, and must also serve the top's scan shift mode.
MODEL_TIMING_DIR ?= $(CHECK_DIR)/model_timing
MODEL_TIMING_ALLOW ?= 5
MODEL_TIMING_CORNERS = slow fast typical
MODEL_TIMING_MODES = func shift
TIME_PORTS = sta -no_init -no_splash -exit tests/model_timing/time_ports.tcl

# The kit has one set of RC rules, so the typical corner reads the slow extraction, as its model did.
model_spef = $(ECO_DIR)/7_eco_$(if $(filter typical,$(1)),slow,$(1)).spef
model_libs = $(if $(filter slow,$(1)),$(LATE_LIB_SLOW),$(if $(filter fast,$(1)),$(LATE_LIB_FAST),$(LATE_LIB_TYPICAL)))

# Time one view: $(call time_ports,CORNER,MODE,VIEW,MODEL_DERATE,TABLE)
define time_ports
TIMING_LIBS="$(call model_libs,$(1))" TIMING_MODE=$(2) BLOCK_VIEW=$(3) BLOCK_MODEL=$(ECO_VIEW_DIR)/$(DESIGN_TOP)_$(1).lib \
  BLOCK_NETLIST=$(ECO_DIR)/7_eco.v BLOCK_SPEF=$(call model_spef,$(1)) HARNESS_SPEF=$(MODEL_TIMING_DIR)/harness_$(1).spef \
  HARNESS=$(MODEL_TIMING_DIR)/harness.v MODEL_DERATE=$(4) PORT_SLACKS=$(MODEL_TIMING_DIR)/$(5).csv \
  $(TIME_PORTS) > $(MODEL_TIMING_DIR)/$(5).log 2>&1 || { tail -n 20 $(MODEL_TIMING_DIR)/$(5).log; exit 1; }; \
grep '^time_ports: ' $(MODEL_TIMING_DIR)/$(5).log | sed 's/^/$(5): /'
endef

.PHONY: model-timing model-timing-broken
model-timing:
	@rm -rf $(MODEL_TIMING_DIR)
	@mkdir -p $(MODEL_TIMING_DIR)
	@python3 tests/model_timing/harness.py --netlist $(ECO_DIR)/7_eco.v --out $(MODEL_TIMING_DIR)/harness.v
	@$(foreach corner,$(MODEL_TIMING_CORNERS),python3 tests/model_timing/port_spef.py --spef $(call model_spef,$(corner)) \
	  --harness $(MODEL_TIMING_DIR)/harness.v --out $(MODEL_TIMING_DIR)/harness_$(corner).spef && ) true
	@echo "model_timing: $(words $(foreach corner,$(MODEL_TIMING_CORNERS),$(MODEL_TIMING_MODES))) netlist sessions side by side, then the models"
	@pids=""; \
	$(foreach corner,$(MODEL_TIMING_CORNERS),$(foreach mode,$(MODEL_TIMING_MODES),\
	( $(call time_ports,$(corner),$(mode),netlist,on,netlist_$(corner)_$(mode)) ) & pids="$$pids $$!"; )) \
	status=0; for pid in $$pids; do wait $$pid || status=1; done; exit $$status
	@$(foreach corner,$(MODEL_TIMING_CORNERS),$(foreach mode,$(MODEL_TIMING_MODES),\
	$(call time_ports,$(corner),$(mode),model,on,model_$(corner)_$(mode)); ))
	@status=0; for corner in $(MODEL_TIMING_CORNERS); do for mode in $(MODEL_TIMING_MODES); do \
	  python3 tests/model_timing/compare.py --netlist $(MODEL_TIMING_DIR)/netlist_$${corner}_$$mode.csv \
	    --model $(MODEL_TIMING_DIR)/model_$${corner}_$$mode.csv --allow $(MODEL_TIMING_ALLOW) \
	    --label "$$corner $$mode" || status=1; done; done; \
	exit $$status

# Bad input: the model timed without the 5% derate on its own arcs, which counts the block's clock tree
# and output paths too fast, must fail against the netlist view of make model-timing; and a harness with a
# load on a port net that its parasitics leave out must stop the parasitics' writer
model-timing-broken:
	@$(call time_ports,slow,func,model,off,broken_slow)
	@if python3 tests/model_timing/compare.py --netlist $(MODEL_TIMING_DIR)/netlist_slow_func.csv \
	    --model $(MODEL_TIMING_DIR)/broken_slow.csv --allow $(MODEL_TIMING_ALLOW) --label "slow func, model underated" \
	    > $(MODEL_TIMING_DIR)/broken.log; then \
	  cat $(MODEL_TIMING_DIR)/broken.log; echo "model_timing: FAIL: the underated model passed"; exit 1; fi
	@cat $(MODEL_TIMING_DIR)/broken.log
	@grep -q 'above the allowance' $(MODEL_TIMING_DIR)/broken.log
	@echo "model_timing: the underated model fails, as it must"
	@sed 's/^endmodule/  BUFx2_ASAP7_75t_L extra_load (.A(launch_rst_n), .Y());\nendmodule/' $(MODEL_TIMING_DIR)/harness.v \
	  > $(MODEL_TIMING_DIR)/harness_spoiled.v
	@if python3 tests/model_timing/port_spef.py --spef $(call model_spef,slow) --harness $(MODEL_TIMING_DIR)/harness_spoiled.v \
	    --out $(MODEL_TIMING_DIR)/harness_spoiled.spef > $(MODEL_TIMING_DIR)/broken_spef.log; then \
	  cat $(MODEL_TIMING_DIR)/broken_spef.log; echo "model_timing: FAIL: a harness load left out of the parasitics passed"; exit 1; fi
	@cat $(MODEL_TIMING_DIR)/broken_spef.log
	@grep -q "harness pins \['extra_load:A'\] are not in its network" $(MODEL_TIMING_DIR)/broken_spef.log
	@echo "model_timing: a harness load left out of the port net's parasitics fails, as it must"

# Timing models against other drivers at the ports
# make model-timing drives each input straight from a DFFHQNx1 and takes the clock at the pin. The same
# comparison, with the same allowance, is made here at SS and FF in functional mode (the modes agreed to
# 0.01 ps in make model-timing) for other cells that a top may put at the ports. Each entry names the
# registers, a cell between each launch register and its input pin, and a cell that drives the block's
# clock pin alone, as the last buffer of a top's clock tree would ('-' for none). Every netlist and model
# session pair is one job, MODEL_DRIVER_JOBS at a time; each session holds under 1 GB.
MODEL_DRIVER_DIR ?= $(CHECK_DIR)/model_drivers
MODEL_DRIVER_JOBS ?= 12
MODEL_DRIVER_CORNERS = slow fast
MODEL_DRIVERS = x2/DFFHQNx2/-/- x3/DFFHQNx3/-/- buf2/DFFHQNx1/BUFx2/- buf4/DFFHQNx1/BUFx4/- \
  inv1/DFFHQNx1/INVx1/- invp67/DFFHQNx1/INVxp67/- hb1/DFFHQNx1/HB1xp67/- clk2/DFFHQNx1/-/BUFx2 \
  clk4/DFFHQNx1/-/BUFx4 clk12/DFFHQNx1/-/BUFx12f clk2buf2/DFFHQNx1/BUFx2/BUFx2
model_driver_names = $(foreach entry,$(MODEL_DRIVERS),$(firstword $(subst /, ,$(entry))))
model_driver_field = $(word $(2),$(subst /, ,$(filter $(1)/%,$(MODEL_DRIVERS))))
model_driver_option = $(if $(filter-out -,$(call model_driver_field,$(1),$(2))),$(3) $(call model_driver_field,$(1),$(2)))

# The ECO's results are named in the recipes, since eco/eco.mk is read after this file
$(MODEL_DRIVER_DIR)/%/harness.v: tests/model_timing/harness.py
	@mkdir -p $(@D)
	@python3 tests/model_timing/harness.py --netlist $(ECO_DIR)/7_eco.v --out $@ --flop $(call model_driver_field,$*,2) \
	  $(call model_driver_option,$*,3,--driver) $(call model_driver_option,$*,4,--clock-driver) > $@.log \
	  || { cat $@.log; exit 1; }
	@sed 's/^/$*: /' $@.log

# One corner's parasitics and sessions: $(call model_driver_rules,CORNER); the variables that later files
# set are left for the recipe to expand
define model_driver_rules
$(MODEL_DRIVER_DIR)/%/harness_$(1).spef: $(MODEL_DRIVER_DIR)/%/harness.v tests/model_timing/port_spef.py
	@python3 tests/model_timing/port_spef.py --spef $$(call model_spef,$(1)) --harness $$< --out $$@ > $$@.log \
	  || { cat $$@.log; exit 1; }

$(MODEL_DRIVER_DIR)/%/netlist_$(1).csv: $(MODEL_DRIVER_DIR)/%/harness_$(1).spef
	@for view in netlist model; do \
	  TIMING_LIBS="$$(call model_libs,$(1))" TIMING_MODE=func BLOCK_VIEW=$$$$view \
	  BLOCK_MODEL=$$(ECO_VIEW_DIR)/$$(DESIGN_TOP)_$(1).lib BLOCK_NETLIST=$$(ECO_DIR)/7_eco.v \
	  BLOCK_SPEF=$$(call model_spef,$(1)) HARNESS_SPEF=$$< HARNESS=$$(@D)/harness.v MODEL_DERATE=on \
	  PORT_SLACKS=$$(@D)/$$$${view}_$(1).csv $$(TIME_PORTS) > $$(@D)/$$$${view}_$(1).log 2>&1 \
	  || { tail -n 20 $$(@D)/$$$${view}_$(1).log; exit 1; }; done
endef
$(foreach corner,$(MODEL_DRIVER_CORNERS),$(eval $(call model_driver_rules,$(corner))))

.PRECIOUS: $(MODEL_DRIVER_DIR)/%/harness.v $(foreach corner,$(MODEL_DRIVER_CORNERS),$(MODEL_DRIVER_DIR)/%/harness_$(corner).spef)
.PHONY: model-timing-drivers model-driver-tables
model-driver-tables: $(foreach name,$(model_driver_names),$(foreach corner,$(MODEL_DRIVER_CORNERS),\
  $(MODEL_DRIVER_DIR)/$(name)/netlist_$(corner).csv))

model-timing-drivers:
	@rm -rf $(MODEL_DRIVER_DIR)
	@$(MAKE) --no-print-directory -j$(MODEL_DRIVER_JOBS) model-driver-tables
	@status=0; for name in $(model_driver_names); do for corner in $(MODEL_DRIVER_CORNERS); do \
	  python3 tests/model_timing/compare.py --netlist $(MODEL_DRIVER_DIR)/$$name/netlist_$$corner.csv \
	    --model $(MODEL_DRIVER_DIR)/$$name/model_$$corner.csv --allow $(MODEL_TIMING_ALLOW) \
	    --label "$$name $$corner" || status=1; done; done; \
	exit $$status

# Timing with the coupling capacitance bounded (tests/crosstalk/bound.tcl): the hand-off layout, the
# ECO's, at the late kit, in both modes, with the coupling times 2 for late and 0 for early timing, and
# once nominally, which must give the flow's own report. XTALK_TARGET=signed times the signed layout at
# the kit instead. The self-test times the coupling 40 times for late timing, which must fail.
XTALK_TARGET ?= eco
XTALK_DIR = $(CHECK_DIR)/crosstalk_$(XTALK_TARGET)
XTALK_LAYOUT_DIR = $(if $(filter signed,$(XTALK_TARGET)),$(LAYOUT_DIR),$(ECO_FINAL_DIR))
XTALK_LIBS = $(if $(filter signed,$(XTALK_TARGET)),KIT_LIB_SLOW="$(KIT_LIB_SLOW)" KIT_LIB_FAST="$(KIT_LIB_FAST)",\
  KIT_LIB_SLOW="$(LATE_LIB_SLOW)" KIT_LIB_FAST="$(LATE_LIB_FAST)")
# $(call xtalk_session,NAME,MODE,LATE,EARLY)
define xtalk_session
@$(XTALK_LIBS) LAYOUT_DIR=$(XTALK_LAYOUT_DIR) DESIGN_SDC=$(DESIGN_SDC) THREAD_COUNT=$(THREAD_COUNT) \
  XTALK_MODE=$(2) LATE_FACTOR=$(3) EARLY_FACTOR=$(4) XTALK_FIGURES=$(XTALK_DIR)/$(1).txt XTALK_REPORTS=$(XTALK_DIR)/$(1) \
  $(RUN_LAYOUT_STAGE) tests/crosstalk/bound.tcl $(XTALK_DIR)/$(1).log
endef

.PHONY: crosstalk-bound crosstalk-bound-broken
crosstalk-bound:
	@test -f $(XTALK_LAYOUT_DIR)/6_final.odb -a -f $(XTALK_LAYOUT_DIR)/reports/6_final.rpt || \
	  { echo "crosstalk: the layout or its final report is missing in $(XTALK_LAYOUT_DIR)"; exit 1; }
	@rm -rf $(XTALK_DIR) && mkdir -p $(XTALK_DIR)
	$(call xtalk_session,nominal,func,1,1)
	$(call xtalk_session,bound_func,func,2,0)
	$(call xtalk_session,bound_shift,shift,2,0)
	python3 tests/crosstalk/check_bound.py --report $(XTALK_LAYOUT_DIR)/reports/6_final.rpt \
	  --nominal $(XTALK_DIR)/nominal.txt --bound $(XTALK_DIR)/bound_func.txt $(XTALK_DIR)/bound_shift.txt

# Bad input: the coupling of late timing taken 40 times must fail
crosstalk-bound-broken:
	@test -f $(XTALK_LAYOUT_DIR)/6_final.odb -a -f $(XTALK_LAYOUT_DIR)/reports/6_final.rpt || \
	  { echo "crosstalk: the layout or its final report is missing in $(XTALK_LAYOUT_DIR)"; exit 1; }
	@rm -rf $(XTALK_DIR)/broken* && mkdir -p $(XTALK_DIR)
	$(call xtalk_session,broken_nominal,func,1,1)
	$(call xtalk_session,broken,func,40,0)
	@if python3 tests/crosstalk/check_bound.py --report $(XTALK_LAYOUT_DIR)/reports/6_final.rpt \
	    --nominal $(XTALK_DIR)/broken_nominal.txt --bound $(XTALK_DIR)/broken.txt > $(XTALK_DIR)/broken_check.log; then \
	  cat $(XTALK_DIR)/broken_check.log; echo "crosstalk: FAIL: the coupling taken 40 times passed"; exit 1; fi
	@cat $(XTALK_DIR)/broken_check.log
	@grep -qE '^check_bound: .*setup_slack_slow -[0-9.]+ ps with the coupling bounded' $(XTALK_DIR)/broken_check.log
	@echo "crosstalk: the coupling taken 40 times fails, as it must"

# All own checks
.PHONY: checks
checks: scan-shift scan-shift-broken xcheck xcheck-broken xcheck-gates xcheck-gates-broken check-targets check-views \
  layout-check bench-16 model-timing model-timing-broken model-timing-drivers crosstalk-bound crosstalk-bound-broken
