# DMVR design settings

DESIGN_TOP ?= dmvr
DESIGN_JSON ?= design.json
DESIGN_SDC ?= constraints/dmvr.sdc
CLOCK_PORT ?= clk
CLOCK_PERIOD_PS ?= 943
SHIFT_PERIOD_PS ?= 10000

# Cells
# Scan flops are swapped in after the floorplan and clock gates come from the RTL alone.
# Flops without a scan twin, latches and SLVT flops stay out, as do the kit's thin cells.
DONT_USE_CELLS ?= *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* DFFL* DFFASR* DHL* DLL* \
                  DFF*_ASAP7_75t_SL
SLVT_MAX_SHARE ?= 0.28

# Floorplan
CORE_UTILIZATION ?= 52
CORE_ASPECT_RATIO ?= 1.25

# Outline frozen with the RTL at 2473f7d (runs/freeze.rst): 174.690 x 218.430 um of core
CORE_SITES ?= 3235
CORE_ROWS ?= 809
PLACE_SITE ?= asap7sc7p5t

# Scan
SCAN_CHAINS ?= 16
SCAN_FLOP_FROM ?= DFFHQNx*
SCAN_FLOP_TO ?= SDFHx*

# Routing
MIN_ROUTING_LAYER ?= M1
MAX_ROUTING_LAYER ?= M7
PIN_LAYERS ?= M4 M6

# Runs
THREAD_COUNT ?= 8

export DESIGN_TOP DESIGN_JSON DESIGN_SDC CLOCK_PORT CLOCK_PERIOD_PS SHIFT_PERIOD_PS
export DONT_USE_CELLS SLVT_MAX_SHARE
export CORE_UTILIZATION CORE_ASPECT_RATIO CORE_SITES CORE_ROWS PLACE_SITE
export SCAN_CHAINS SCAN_FLOP_FROM SCAN_FLOP_TO
export MIN_ROUTING_LAYER MAX_ROUTING_LAYER PIN_LAYERS THREAD_COUNT
