# Majalengka-DCE top level: limits from the specification
kind = "block"
kit = "asap7"
cells = 32000

[timing]

[[timing.clock]]
name = "core_clk"
modes = ["func"]
period_ns = 0.90909
uncertainty_ns = [0.008, 0.0273]

[[timing.clock]]
name = "xfer_clk"
modes = ["func"]
period_ns = 1.0
uncertainty_ns = [0.008, 0.03]

[[timing.clock]]
name = "scan_clk"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.3]

[[timing.port]]
name = "core_rst_n"
modes = ["func"]
input_ns = [0.0, 0.41]
output_ns = [0.0, 0.41]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5

[[timing.port]]
name = "error_flag"
modes = ["func"]
input_ns = [0.0, 0.41]
output_ns = [0.0, 0.41]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5

[[timing.port]]
name = "s_axis_*"
modes = ["func"]
input_ns = [0.0, 0.364]
output_ns = [0.0, 0.364]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5

[[timing.port]]
name = "m_axis_*"
modes = ["func"]
input_ns = [0.0, 0.364]
output_ns = [0.0, 0.364]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5

[[timing.port]]
name = "xfer_in*"
modes = ["func"]
input_ns = [0.0, 0.45]
output_ns = [0.0, 0.45]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5

[[timing.port]]
name = "xfer_out*"
modes = ["func"]
input_ns = [0.0, 0.45]
output_ns = [0.0, 0.45]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5

[limits]
ir_drop_pct = 2.0

[routing]
top_layer = "M7"
top_supply_layer = "M7"

[power]
corner = "SS"

[[goal]]
figure = "bench_ingest_stall_cycles"
max = 0

[[goal]]
figure = "bench_page_interval_cycles"
max = 640

# Outline at RTL freeze: 551.232 um x 343.980 um
[[goal]]
figure = "die_area_um2"
max = 189613
