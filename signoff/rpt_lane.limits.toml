kind = "block"
kit = "asap7"
cells = 36000                    # the size check allows 1.5 times this, twice the lane estimate of 27,000

[limits]
ir_drop_pct = 0.5                # the lane's share of the 2.5% static drop budget

[routing]
top_layer = "M5"
top_supply_layer = "M5"

# Sign-off adds macro_mw to the power that a macro's Liberty gives on the workload. The kit's
# bank view charges 1.345 pJ on every edge of each of its two clocks, 5.38 mW at 1.0 GHz, where
# the specification sets 2.0 mW a bank at full load for IR, so the difference is taken off.
[power]
macro_mw.fakeregfile_128x64 = -3.38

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
