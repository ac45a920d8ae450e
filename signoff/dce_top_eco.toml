include = "signoff/dce_top.limits.toml"
name = "dce_top_eco"
design = "design.json"

# The ECO revision: the base top with the output stream's ports on
# the north edge, made by flow/top_eco on the base's routed database
[vars]
lane_views = "build/lane/final_views"
lane_gds = "build/lane/6_final.gds"
base = "build/top"
revision = "build/top_eco_rev"

[files]
synth = "$base/1_synth.v"
odb = "$revision/8_final.odb"
gds = "$revision/8_final.gds"

# Hold the base's clock trees, logic and outline
# Only sizes and buffers may differ from the base; the lanes' views and GDS
# are the base's. pins and pin_order are left out, since the output stream
# moves from the east edge to the north edge. Its order is counted along each
# edge from the lower coordinate: south to north on the base's east edge
# becomes west to east on the north edge. flow/top_eco/move.tcl takes that
# order from the base database, and flow/top_eco/final.tcl stops on a pin
# out of it.
[frozen]
start = "$base/8_final.odb"
keep = ["ports", "clock_tree", "logic", "outline"]
reason = "the revision moves the output stream's pins and repairs their drivers on the routed base"

[[mode]]
name = "func"
sdc = ["$revision/sdc/dce_top_func.sdc"]

[[mode]]
name = "shift"
sdc = ["flow/sdc/dce_top_shift.sdc"]

[[macro]]
name = "dce_lane"
lef = "$lane_views/dce_lane.lef"
lib = { slow = "$lane_views/dce_lane_slow.lib", typical = "$lane_views/dce_lane_typ.lib", fast = "$lane_views/dce_lane_fast.lib" }
gds = "$lane_gds"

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

# Stream budgets of the ECO revision: 455 ps outside, for the page writer's
# wires north of the block
[[timing.port]]
name = "s_axis_*"
modes = ["func"]
input_ns = [0.0, 0.455]
output_ns = [0.0, 0.455]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5

[[timing.port]]
name = "m_axis_*"
modes = ["func"]
input_ns = [0.0, 0.455]
output_ns = [0.0, 0.455]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5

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

# Cells moved: at most 5% of the base's top cells
# signoff counts a cell as moved when it keeps its name and changes its place.
# The base's top cells are its placed cells without lanes, taps, decaps and
# fill (placed_cells of the base's own run); the revision's placed cells less
# those it added give that count.
[[goal]]
figure = "cells_moved_pct"
value = "100.0 * cells_moved / (placed_cells - cells_added + cells_removed)"
max = 5.0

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
