# Tool command lines

SYNTH_TOOL = gatesyn
LAYOUT_TOOL = laypnr
SIM_TOOL = poppy
EQUIV_TOOL = eqcheck

# Synthesis: SYNTH_DIR, RTL_FILES and the kit and design settings come from the environment
RUN_SYNTH = $(SYNTH_TOOL) tools/synth.tcl

# Reference for equivalence, word level, without the scan outputs that layout adds
RUN_REFERENCE = $(SYNTH_TOOL) ref --top $(DESIGN_TOP) --threads $(THREAD_COUNT) \
  $(addprefix --lib ,$(KIT_LIB_SLOW)) --remove-port scan_out

# Layout stage: $(RUN_LAYOUT_STAGE) SCRIPT LOG, with the settings in the environment
RUN_LAYOUT_STAGE = sh -c '$(LAYOUT_TOOL) -exit -no_splash -no_init -threads $(THREAD_COUNT) "$$0" > "$$1" 2>&1 \
  || { tail -n 40 "$$1"; echo "layout stage $$0 failed, log in $$1"; exit 1; }'

# Netlist of a layout database: $(WRITE_LAYOUT_NETLIST) DATABASE NETLIST LOG
WRITE_LAYOUT_NETLIST = sh -c 'NETLIST_DB="$$0" NETLIST_OUT="$$1" $(LAYOUT_TOOL) -exit -no_splash -no_init \
  -threads $(THREAD_COUNT) tools/layout_netlist.tcl > "$$2" 2>&1 || { tail -n 20 "$$2"; exit 1; }'

# Simulation: four-state runs and Verilator builds
RUN_SIM = $(SIM_TOOL) sim
RUN_VERILATE = $(SIM_TOOL) verilate

# Own checks: $(RUN_SIM_CHECK) TOP LOG FILE... +PLUSARG... runs a testbench in four states, with the
# exit status of the run
CHECK_THREADS ?= 4
RUN_SIM_CHECK = sh -c 'top="$$0"; log="$$1"; shift; \
  $(RUN_SIM) --threads $(CHECK_THREADS) --timescale 1ns/1ps --top "$$top" "$$@" > "$$log" 2>&1'
SIM_NO_ASSERTIONS = --no-assert

# Equivalence: the job folder must be a real path, with its inputs one folder below
EQUIV_BUDGET_S ?= 3600
WRITE_EQUIV_JOB = python3 tools/eqcheck_job.py --threads $(THREAD_COUNT) --budget $(EQUIV_BUDGET_S) \
  $(addprefix --lib ,$(KIT_LIB_SLOW))
RUN_EQUIV = sh -c 'cd "$$(realpath "$$0")" && $(EQUIV_TOOL) --config job.yaml > "$$1" 2>&1; status=$$?; \
  tail -n 15 "$$1"; exit $$status'

# Versions in use
TOOL_VERSIONS = for tool in $(SYNTH_TOOL) $(LAYOUT_TOOL) $(SIM_TOOL) $(EQUIV_TOOL); do $$tool --version; done
