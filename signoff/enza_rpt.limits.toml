kind = "block"
kit = "asap7"
cells = 21400                    # the size check allows 1.5 times this, twice the top's own estimate of 16,000

[limits]
ir_drop_pct = 2.0                # the top's share of the 2.5% static drop budget

[routing]
top_layer = "M7"
top_supply_layer = "M9"

# Sign-off adds macro_mw to the power that a macro's Liberty gives on the workload. The kit's
# RAM views charge 1.345 pJ on every clock edge, 2.69 mW at 1.0 GHz, where the specification
# sets 6 mW for a 256x256 and 1.5 mW for a 256x32 at full load for IR.
[power]
macro_mw.fakeram7_256x256 = 3.31
macro_mw.fakeram7_256x32 = -1.19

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

# The outline at RTL freeze: 423.792 x 211.680 um
[[goal]]
figure = "die_area_um2"
max = 89709
