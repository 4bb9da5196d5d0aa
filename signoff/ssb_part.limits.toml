# Esja-SSB partition: the specification's limits
kind = "block"
kit = "asap7"
cells = 56000

[limits]
ir_drop_pct = 0.6

[routing]
top_layer = "M6"
top_supply_layer = "M6"

[power]
macro_mw = { fakeram_256x64 = 1.8, fakeram_256x128 = 3.0, fakeram7_64x28 = 0.5 }

[timing]
max_delay_ns = 0.941

[[timing.clock]]
name = "clk"
modes = ["func", "bist"]
period_ns = 0.941
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name = "clk"
modes = ["shift", "capture"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name = "ring_clk"
modes = ["func", "bist", "shift", "capture"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.030]

[[goal]]
figure = "bench_pss_block_cycles"
max = 70833

[[goal]]
figure = "bench_sss_lanes"
min = 8
max = 32

[[goal]]
figure = "bench_sss_cycles"
max = 16002

[[goal]]
figure = "sss_lane_cycles"
value = "bench_sss_cycles * bench_sss_lanes"
max = 130576

[[goal]]
figure = "bench_llr_latency_cycles"
min = 1
max = 1

[[goal]]
figure = "bench_bist_cycles"
min = 1
max = 40000

# Outline at RTL freeze: 108.00 um by 139.86 um, 54% utilization at 1.3 to 1
[[goal]]
figure = "die_area_um2"
min = 15090
max = 15120
