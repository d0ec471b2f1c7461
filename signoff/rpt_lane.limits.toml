kind = "block"
kit = "asap7"
cells = 36000                    # the size check allows 1.5 times this, twice the lane estimate of 27,000

[limits]
ir_drop_pct = 0.5                # the lane's share of the 2.5% static drop budget

[routing]
top_layer = "M5"
top_supply_layer = "M5"

[power]
macro_mw.fakeregfile_128x64 = 2.0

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
