include = "signoff/rpt_lane.limits.toml"
design = "designs/rpt_lane.json"

[files]
synth = "build/rpt_lane/synth/1_synth.v"
odb = "build/rpt_lane/final/rpt_lane.odb"
gds = "build/rpt_lane/final/rpt_lane.gds"

[[macro]]
name = "fakeregfile_128x64"
model = ["sim/fakeregfile_128x64.sv"]

# The top's memories, which the lane's bench needs around it
[[macro]]
name = "fakeram7_256x256"
model = ["sim/fakeram7_256x256.sv"]

[[macro]]
name = "fakeram7_256x32"
model = ["sim/fakeram7_256x32.sv"]

# The lane's own bench, at its slice and line links. It sends what the top never sends (odd row IDs, a range
# flush of a range of NUM_RANGES or more, a splitter load to an index of NUM_SPLITTERS or more) and checks the
# lane's latency on an idle lane. It counts for coverage and mutants.
[[extra_bench]]
top = "rpt_lane_tb"
files = ["tb/rpt_lane_tb.sv"]
plusargs = ["+test=random +seed=1", "+test=random +seed=2", "+test=latency", "+test=slots"]

[[mode]]
name = "func"
sdc = ["flow/rpt_lane/func.sdc"]

[[mode]]
name = "shift"
sdc = ["flow/rpt_lane/shift.sdc"]

# Lane link budgets, one set for all four placements. The scan ports take the same budget in
# func, where scan_en holds them off the functional paths.
[[timing.port]]
name = ["*"]
modes = ["func"]
input_ns = [0.0, 0.55]
output_ns = [0.0, 0.55]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4.0

[[timing.port]]
name = ["*"]
modes = ["shift"]
input_ns = [0.0, 2.0]
output_ns = [0.0, 2.0]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4.0

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops and chains are stitched in the layout; the RTL ties scan_out low"
