# Aggregation reliability engine, slice partition: the specification's limits.
kind = "block"
kit = "asap7"
cells = 48000

[limits]
ir_drop_pct = 1.0

[routing]
top_layer = "M6"

[power]
macro_mw = { fakeram7_128x64 = 1.5, fakeram7_256x34 = 1.2, fakeram7_64x256 = 3.0 }

[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 1.0
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name = "clk"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.030]

[[goal]]
figure = "bench_ingress_gbps"
min = 512

[[goal]]
figure = "bench_max_verdict_latency_cycles"
max = 10

[[goal]]
figure = "sweep_over_bound_cycles"
value = "bench_max_sweep_cycles - bench_slots / 4"
max = 0

# Outline at RTL freeze: 161.84 x 160.38 um, from the 54% start utilization.
[[goal]]
figure = "die_area_um2"
max = 25956
