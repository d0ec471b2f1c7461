include = ["signoff/enza_rpt.limits.toml", "signoff/enza_rpt_bumps.toml"]
design = "designs/enza_rpt.json"

[files]
synth = "build/enza_rpt/synth/1_synth.v"
odb = "build/enza_rpt/final/enza_rpt.odb"
gds = "build/enza_rpt/final/enza_rpt.gds"

[[macro]]
name = "fakeram7_256x256"
model = ["sim/fakeram7_256x256.sv"]

[[macro]]
name = "fakeram7_256x32"
model = ["sim/fakeram7_256x32.sv"]

[[macro]]
name = "fakeregfile_128x64"
model = ["sim/fakeregfile_128x64.sv"]

[[macro]]
name = "rpt_lane"
lef = "build/rpt_lane/abstract/rpt_lane.lef"
gds = "build/rpt_lane/final/rpt_lane.gds"
lib = { slow = "build/rpt_lane/abstract/rpt_lane_ss.lib", typical = "build/rpt_lane/abstract/rpt_lane_tt.lib", fast = "build/rpt_lane/abstract/rpt_lane_ff.lib" }

[[mode]]
name = "func"
sdc = ["flow/enza_rpt/func.sdc"]

[[mode]]
name = "shift"
sdc = ["flow/enza_rpt/shift.sdc"]

# The scan ports have no budget of their own in func, where scan_en holds them off the
# functional paths. 300 ps each way keeps a path from a scan port through the top into a lane within a cycle.
[[timing.port]]
name = ["scan_*"]
modes = ["func"]
input_ns = [0.0, 0.3]
output_ns = [0.0, 0.3]
load_ff = 4.0

[[timing.port]]
name = ["*"]
driver = "BUFx2_ASAP7_75t_R"

[[crossing]]
scheme = "reset"
from = ["rst_n"]
modes = ["func"]
reason = "the outside reset, asserted at once and released through rpt_reset_sync"

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops and chains are stitched in the layout; the RTL ties scan_out low"
