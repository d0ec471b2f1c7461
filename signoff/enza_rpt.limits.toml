kind = "block"
kit = "asap7"
cells = 21400                    # the size check allows 1.5 times this, twice the top's own estimate of 16,000

[limits]
ir_drop_pct = 2.0                # the top's share of the 2.5% static drop budget

[routing]
top_layer = "M7"
top_supply_layer = "M9"

[power]
macro_mw.fakeram7_256x256 = 6.0
macro_mw.fakeram7_256x32 = 1.5

[[timing.clock]]
name = ["clk"]
modes = ["func"]
period_ns = 1.0
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name = ["clk"]
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.030]

[[timing.port]]
name = ["in_*"]
modes = ["func"]
input_ns = [0.0, 0.65]
output_ns = [0.0, 0.65]
load_ff = 4.0

[[timing.port]]
name = ["out_line_*"]
modes = ["func"]
input_ns = [0.0, 0.4]
output_ns = [0.0, 0.4]
load_ff = 4.0

[[timing.port]]
name = ["out_desc_*"]
modes = ["func"]
input_ns = [0.0, 0.5]
output_ns = [0.0, 0.5]
load_ff = 4.0

[[timing.port]]
name = ["*"]
modes = ["shift"]
input_ns = [0.0, 2.0]
output_ns = [0.0, 2.0]
load_ff = 4.0

[[goal]]
figure = "bench_keys_per_cycle"
min = 7.0

[[goal]]
figure = "bench_block_latency_cycles"
max = 9
