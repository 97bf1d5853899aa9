# DMVR build

SHELL := /bin/bash
.SHELLFLAGS := -o pipefail -ec
.DEFAULT_GOAL := ci
.DELETE_ON_ERROR:

# Stamp: $(call content_stamp,FILES,SETTINGS) rewrites the target only when the sha1 of the files' content
# or of the settings changes, so that a rule that depends on it reruns on a change of content, not of date.
define content_stamp
@mkdir -p $(@D)
@{ cat $(1) | sha1sum; echo '$(strip $(2))' | sha1sum; } > $@.new
@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "stamp: $@ changed"; fi
endef

include tools/tools.mk
include flow/kit.mk
include flow/config.mk
-include tb/bench.mk
-include flow/layout.mk
-include flow/route.mk
-include tests/checks.mk
-include eco/eco.mk
-include flow/handoff_sdc.mk
-include flow/handoff.mk

RTL_FILES := $(shell python3 -c 'import json; print(" ".join(json.load(open("$(DESIGN_JSON)"))["files"]))')
export RTL_FILES

# Synthesis
SYNTH_DIR ?= build/synth
SYNTH_NETLIST = $(SYNTH_DIR)/$(DESIGN_TOP).v
export SYNTH_DIR

$(SYNTH_DIR)/inputs.sha1: $(KIT_LIB_SLOW) FORCE
	$(call content_stamp,$(RTL_FILES) $(DESIGN_SDC) tools/synth.tcl $(KIT_LIB_SLOW) $(KIT_TECH_LEF) $(KIT_CELL_LEF) \
	  $(KIT_MACRO_LEF) $(KIT_RC),$(RUN_SYNTH) $(DESIGN_TOP) $(DONT_USE_CELLS) $(KIT_LIB_SLOW))

$(SYNTH_NETLIST): $(SYNTH_DIR)/inputs.sha1
	@echo "synth: $(words $(RTL_FILES)) RTL files, log in $(SYNTH_DIR)/synth.log"
	@rm -rf $(SYNTH_DIR)/stages
	@$(RUN_SYNTH) > $(SYNTH_DIR)/synth.log 2>&1 || { tail -n 40 $(SYNTH_DIR)/synth.log; exit 1; }
	@grep -h "^synth:" $(SYNTH_DIR)/synth.log
	@test -s $@

.PHONY: synth
synth: $(SYNTH_NETLIST)

# Equivalence of the last netlist of the flow against the RTL
EQUIV_DIR ?= build/eqcheck
LAYOUT_LAST_DB ?= build/layout/4_dpl.odb

$(EQUIV_DIR)/layout.v: $(LAYOUT_LAST_DB)
	@mkdir -p $(@D)
	@$(WRITE_LAYOUT_NETLIST) $< $@ $(EQUIV_DIR)/layout_netlist.log

ifneq ($(wildcard flow/layout.mk),)
EQUIV_NETLIST ?= $(EQUIV_DIR)/layout.v
else
EQUIV_NETLIST ?= $(SYNTH_NETLIST)
endif

$(EQUIV_DIR)/inputs.sha1: $(EQUIV_NETLIST) $(SYNTH_NETLIST) $(KIT_LIB_SLOW) FORCE
	$(call content_stamp,$(RTL_FILES) $(EQUIV_NETLIST) $(SYNTH_NETLIST) tools/eqcheck_job.py,\
	  $(RUN_REFERENCE) $(WRITE_EQUIV_JOB) $(EQUIV_NETLIST))

$(EQUIV_DIR)/passed: $(EQUIV_DIR)/inputs.sha1
	@rm -rf $(EQUIV_DIR)/in $(EQUIV_DIR)/report.json $@
	@mkdir -p $(EQUIV_DIR)/in
	@echo "equivalence: reference from $(words $(RTL_FILES)) RTL files"
	@$(RUN_REFERENCE) -o $(EQUIV_DIR)/in/ref.v --findings $(EQUIV_DIR)/in/ref.v.findings $(RTL_FILES) \
	  > $(EQUIV_DIR)/reference.log 2>&1 || { tail -n 20 $(EQUIV_DIR)/reference.log; exit 1; }
	@$(WRITE_EQUIV_JOB) --job $(EQUIV_DIR) --netlist $(EQUIV_NETLIST) --stages $(SYNTH_DIR)/stages --top $(DESIGN_TOP)
	@echo "equivalence: proving $(EQUIV_NETLIST), log in $(EQUIV_DIR)/eqcheck.log"
	@$(RUN_EQUIV) $(EQUIV_DIR) eqcheck.log
	@echo "$(EQUIV_NETLIST)" > $@

.PHONY: eqcheck
eqcheck: $(EQUIV_DIR)/passed

# Testbench, from tb/bench.mk
ifeq ($(wildcard tb/bench.mk),)
.PHONY: bench
bench:
	@echo "bench: tb/bench.mk is missing"
	@exit 1
endif

# Sign-off
SIGNOFF_CONFIG ?= signoff/dmvr.toml
SIGNOFF_DIR ?= build/signoff
LAYOUT_PLACED_DEF ?= build/layout/4_dpl.def

.PHONY: early early-synth signoff
early: $(LAYOUT_PLACED_DEF)
	signoff run $(SIGNOFF_CONFIG) --early $(LAYOUT_PLACED_DEF) --out $(SIGNOFF_DIR)/early

early-synth: $(SYNTH_NETLIST)
	signoff run $(SIGNOFF_CONFIG) --early $(SYNTH_NETLIST) --out $(SIGNOFF_DIR)/early_synth

signoff: route eco-gds eco-report eco-views
	signoff run $(SIGNOFF_CONFIG) --out $(SIGNOFF_DIR)/dmvr
	signoff run signoff/dmvr_eco.toml --out $(SIGNOFF_DIR)/dmvr_eco
	$(MAKE) --no-print-directory checks eco-check
	$(MAKE) --no-print-directory handoff handoff-sdc-check handoff-sdc-broken

# Continuous integration
.PHONY: ci
ci: synth early-synth bench eqcheck early

.PHONY: versions clean
versions:
	@$(TOOL_VERSIONS)

clean:
	rm -rf $(KIT_COPY_DIR) $(SYNTH_DIR) $(EQUIV_DIR) $(SIGNOFF_DIR) $(CLEAN_DIRS)
