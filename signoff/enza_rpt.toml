include = "signoff/enza_rpt.limits.toml"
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
lib = { slow = "build/rpt_lane/abstract/rpt_lane_ss.lib", fast = "build/rpt_lane/abstract/rpt_lane_ff.lib" }

[[mode]]
name = "func"
sdc = ["flow/enza_rpt/func.sdc"]

[[mode]]
name = "shift"
sdc = ["flow/enza_rpt/shift.sdc"]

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
