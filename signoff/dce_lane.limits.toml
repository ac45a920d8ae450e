# Majalengka-DCE lane partition: limits from the specification
kind = "block"
kit = "asap7"
cells = 52000

[timing]

[[timing.clock]]
name = "core_clk"
modes = ["func"]
period_ns = 0.90909
uncertainty_ns = [0.008, 0.0273]

[[timing.clock]]
name = "scan_clk"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.3]

[limits]
ir_drop_pct = 1.0

[routing]
top_layer = "M5"
top_supply_layer = "M5"

[power]
corner = "SS"
macro_mw.fakeram_256x64 = 3.0
macro_mw.fakeregfile_128x64 = 2.5
macro_mw.fakeram7_256x32 = 2.0

[[goal]]
figure = "bench_ingest_stall_cycles"
max = 0

[[goal]]
figure = "bench_page_interval_cycles"
max = 640

# Outline at RTL freeze: 118.800 um x 154.980 um
[[goal]]
figure = "die_area_um2"
max = 18412
