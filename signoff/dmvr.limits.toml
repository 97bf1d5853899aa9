# DMVR unit: limits from the specification

kind = "block"
kit = "asap7"

# planned size of 50,000 cells, held as a ceiling at twice that
cells = 100000

[limits]
ir_drop_pct = 3

[routing]
top_layer = "M7"
top_supply_layer = "M9"

# macro power estimates
[power]
macro_mw.fakeram7_64x256 = 2.5
macro_mw.fakeram7_128x64 = 1.2

# core clock
[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 0.943
uncertainty_ns = [0.008, 0.028]

# scan shift clock
[[timing.clock]]
name = "clk"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.028]

# reference samples
[[timing.port]]
name = "ref_*"
modes = ["func"]
input_ns = [0.0, 0.380]
output_ns = [0.0, 0.380]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 5

# neighbor samples
[[timing.port]]
name = "nbr_*"
modes = ["func"]
input_ns = [0.0, 0.380]
output_ns = [0.0, 0.380]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 5

# block commands
[[timing.port]]
name = "cmd_*"
modes = ["func"]
input_ns = [0.0, 0.470]
output_ns = [0.0, 0.470]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 5

# refined vectors
[[timing.port]]
name = "mv_*"
modes = ["func"]
input_ns = [0.0, 0.380]
output_ns = [0.0, 0.380]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 5

# clock, reset, scan and every port in shift mode
[[timing.port]]
name = "*"
modes = ["func", "shift"]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 5

# sustained 32x32 blocks at 32 lanes, slowest configuration
[[goal]]
figure = "bench_block_cycles"
max = 3500

# outline fixed at RTL freeze: 179.010 x 222.750 um die at 52% utilization and 1.25:1
[[goal]]
figure = "die_area_um2"
min = 39870
max = 39880
