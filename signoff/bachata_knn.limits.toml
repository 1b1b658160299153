kind = "block"
kit = "asap7"
# The specification's estimate of about 80,000 placed cells
cells = 80000

[limits]
ir_drop_pct = 3

[power]
macro_mw.fakeram_256x64 = 3.0
macro_mw.fakeram7_64x28 = 1.0

[routing]
top_layer = "M7"
top_supply_layer = "M9"

[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 0.7407
uncertainty_ns = [0.008, 0.022]

[[timing.clock]]
name = "hclk"
modes = ["func"]
period_ns = 2.222
uncertainty_ns = [0.008, 0.022]

[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 5.0
uncertainty_ns = [0.008, 0.022]

[[timing.port]]
name = "query_*"
modes = ["func"]
input_ns = [0.0, 0.3]
output_ns = [0.0, 0.3]

[[timing.port]]
name = "result_*"
modes = ["func"]
input_ns = [0.0, 0.33]
output_ns = [0.0, 0.33]

[[timing.port]]
name = "load_*"
modes = ["func"]
input_ns = [0.0, 0.37]
output_ns = [0.0, 0.37]

[[timing.port]]
name = "ahb_*"
modes = ["func"]
input_ns = [0.0, 1.0]
output_ns = [0.0, 1.0]

[[goal]]
figure = "bench_lane_evals_per_cycle"
min = 0.6

# Outline: a 3:2 rectangle at 63% starting utilization. The frozen RTL
# synthesizes to 9,446 um2 of standard cells, and the twelve SRAM macros take
# 5,969 um2, so the core needs 24,468 um2. With the core margin and the row
# grid this gives 194.4 x 129.6 um.
[[goal]]
figure = "die_area_um2"
max = 25200
