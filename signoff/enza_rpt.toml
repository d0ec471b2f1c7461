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

[[allow]]
what = "constant_output"
names = ["out_desc_data[29]", "out_desc_data[30]", "out_desc_data[31]", "out_desc_data[32]", "out_desc_data[33]",
  "out_desc_data[34]", "out_desc_data[35]", "out_desc_data[36]", "out_desc_data[37]", "out_desc_data[38]",
  "out_desc_data[39]", "out_desc_data[40]", "out_desc_data[41]", "out_desc_data[42]", "out_desc_data[43]",
  "out_desc_data[44]", "out_desc_data[45]", "out_desc_data[46]", "out_desc_data[47]", "out_desc_data[48]",
  "out_desc_data[49]", "out_desc_data[50]", "out_desc_data[51]", "out_desc_data[52]", "out_desc_data[53]",
  "out_desc_data[54]", "out_desc_data[55]", "out_desc_data[56]", "out_desc_data[57]", "out_desc_data[58]",
  "out_desc_data[59]", "out_desc_data[60]", "out_desc_data[61]", "out_desc_data[62]", "out_desc_data[63]"]
reason = "bits 63 to 29 of a bypass descriptor are zero by the interface specification (Bypass port)"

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
