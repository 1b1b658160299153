kind = "block"
kit = "asap7"
# The specification's estimate of about 80,000 placed cells
cells = 80000

[limits]
ir_drop_pct = 3

# Bank power at 1.5 GHz: the 1.35 GHz figures of 3.0 and 1.0 mW scaled
# with the access rate and rounded up.
[power]
macro_mw.fakeram_256x64 = 3.34
macro_mw.fakeram7_64x28 = 1.12

[routing]
top_layer = "M7"
top_supply_layer = "M9"

[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 0.6667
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

# Outline and footprint of the 1.35 GHz part: 194.4 x 129.6 um.
[[goal]]
figure = "die_area_um2"
max = 25200
