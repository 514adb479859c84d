# Raiatea-NPU limits for ECO 3, the same as the released block's

kind = "block"
kit = "asap7"

# planned 50,000 cells; synthesis settings alone move the count by half
cells = 100000

[limits]
# 3% per rail at 1.25 times virus power; static drop is linear in current
ir_drop_pct = 2.4

[routing]
top_layer = "M7"
top_supply_layer = "M9"

# SRAM power for IR, each accessed every cycle
[power.macro_mw]
fakeram7_2048x39 = 4.0
fakeregfile_128x64 = 2.5
fakeram_256x64 = 2.0

[timing]
max_delay_ns = 1.111

# clocks
[[timing.clock]]
name = "core_clk"
modes = ["scan_shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.033]

[[timing.clock]]
name = "core_clk"
modes = ["func", "mbist"]
period_ns = 1.111
uncertainty_ns = [0.008, 0.033]

[[timing.clock]]
name = "ring_clk"
modes = ["func", "scan_shift", "mbist"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.033]

# port budgets outside the block
[[timing.port]]
name = "pix_*"
modes = ["func", "mbist"]
input_ns = [0.0, 0.445]
output_ns = [0.0, 0.445]

[[timing.port]]
name = "wld_*"
modes = ["func", "mbist"]
input_ns = [0.0, 0.5]
output_ns = [0.0, 0.5]

[[timing.port]]
name = "res_*"
modes = ["func", "mbist"]
input_ns = [0.0, 0.61]
output_ns = [0.0, 0.61]

[[timing.port]]
name = "ring_in_*"
modes = ["func", "scan_shift", "mbist"]
input_ns = [0.0, 4.0]

[[timing.port]]
name = "ring_out_*"
modes = ["func", "scan_shift", "mbist"]
output_ns = [0.0, 4.0]

[[timing.port]]
name = "*"
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

# lane rate of the power virus, printed as FIGURE lane_rate_pct
[[goal]]
figure = "bench_lane_rate_pct"
min = 95

# outline fixed at RTL freeze: die 244.674 x 167.40 um, 54% utilization
# over the core less the keep-out
[[goal]]
figure = "die_area_um2"
max = 40959.0
