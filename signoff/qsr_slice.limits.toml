kind = "block"
kit = "asap7"
cells = 87000

[limits]
ir_drop_pct = 0.5

[power]
macro_mw.fakeram7_128x64 = 3.0
macro_mw.fakeram_256x64 = 4.0

[routing]
top_layer = "M6"
top_supply_layer = "M6"

[[timing.clock]]
name = "core_clk"
modes = ["func"]
period_ns = 1.0
uncertainty_ns = [0.010, 0.030]

[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.010, 0.030]

[[goal]]
figure = "bench_context_latency_cycles"
max = 5

[[goal]]
figure = "die_area_um2"
max = 16700
