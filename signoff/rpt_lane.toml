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
