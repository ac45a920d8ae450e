include = "signoff/dce_top.limits.toml"
name = "dce_top"
design = "design.json"

[vars]
lane_views = "build/lane/final_views"

[files]
synth = "build/top/1_synth.v"
odb = "build/top/8_final.odb"
gds = "build/top/8_final.gds"

[[mode]]
name = "func"
sdc = ["flow/sdc/dce_top_func.sdc"]

[[mode]]
name = "shift"
sdc = ["flow/sdc/dce_top_shift.sdc"]

[[macro]]
name = "dce_lane"
lef = "$lane_views/dce_lane.lef"
lib = { slow = "$lane_views/dce_lane_slow.lib", typical = "$lane_views/dce_lane_typ.lib", fast = "$lane_views/dce_lane_fast.lib" }
gds = "build/lane/6_final.gds"

[[macro]]
name = "fakeram_256x64"
model = ["tb/models/fakeram_256x64.v"]

[[macro]]
name = "fakeram7_256x32"
model = ["tb/models/fakeram7_256x32.v"]

[[macro]]
name = "fakeregfile_128x64"
model = ["tb/models/fakeregfile_128x64.v"]

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains are stitched after placement, and the RTL drives scan_out low until then"

# Ports that the specification gives no budget: scan ports in both modes, and
# every port in shift, with 40% of their clock's period outside
[[timing.port]]
name = "scan_in*"
input_pct = [0, 40]
driver = "BUFx2_ASAP7_75t_R"

[[timing.port]]
name = "scan_out*"
output_pct = [0, 40]
load_ff = 5

[[timing.port]]
name = "scan_en"
modes = ["func"]
input_pct = [0, 40]
driver = "BUFx2_ASAP7_75t_R"

[[timing.port]]
name = "*"
modes = ["shift"]
input_pct = [0, 40]
output_pct = [0, 40]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5

[[timing.port]]
name = "*_clk"
modes = ["func"]
driver = "BUFx2_ASAP7_75t_R"

[[timing.port]]
name = "test_mode"
modes = ["func"]
driver = "BUFx2_ASAP7_75t_R"

# Broken checks and mended faults that the benches must catch
[[fault]]
name = "lane_assertions_armed"
patch = "tests/cases/faults/lane_no_underflow.patch"
fails = "bench"

[[fault]]
name = "tvalid_in_reset"
patch = "tests/cases/faults/top_tvalid_in_reset.patch"
fails = "bench"

[[fault]]
name = "tready_in_reset"
patch = "tests/cases/faults/top_tready_in_reset.patch"
fails = "bench"
