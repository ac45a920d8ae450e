include = "signoff/dce_lane.limits.toml"
design = "designs/dce_lane.json"

[files]
synth = "build/lane/1_synth.v"
odb = "build/lane/6_final.odb"
gds = "build/lane/6_final.gds"

# Functional mode (also scan capture), the main mode
[[mode]]
name = "func"
sdc = ["flow/sdc/dce_lane_func.sdc"]

# Scan shift on scan_clk
[[mode]]
name = "shift"
sdc = ["flow/sdc/dce_lane_shift.sdc"]

[[macro]]
name = "fakeram_256x64"
model = ["tb/models/fakeram_256x64.v"]

[[macro]]
name = "fakeram7_256x32"
model = ["tb/models/fakeram7_256x32.v"]

[[macro]]
name = "fakeregfile_128x64"
model = ["tb/models/fakeregfile_128x64.v"]

# The top selects scan_clk ahead of the lanes, so the lane's test_mode port is
# read by nothing inside it. The port stays in the interface so that lane and top
# carry the same test controls.
[[allow]]
what = "unread_input"
names = ["test_mode"]
reason = "the top's clock multiplexers select the scan clock ahead of the lane, so nothing in the lane reads test_mode"

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains are stitched after placement, and the RTL drives scan_out low until then"

# Port budgets of the lane's own plan (the specification locks none)
[[timing.port]]
name = "*"
modes = ["func"]
input_ns = [0.0, 0.3636]
output_ns = [0.0, 0.3636]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 8
against = "mean"

[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 8
against = "mean"

# Broken checks and mended faults that the benches must catch
[[fault]]
name = "lane_assertions_armed"
patch = "tests/cases/faults/lane_no_underflow.patch"
fails = "bench"
