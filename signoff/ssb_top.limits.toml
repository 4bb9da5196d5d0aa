# Esja-SSB top: the specification's limits
kind = "block"
kit = "asap7"
cells = 36000

[limits]
ir_drop_pct = 1.8

[routing]
top_layer = "M7"
top_supply_layer = "M9"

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

[[timing.clock]]
name = "tck"
modes = ["func", "bist", "shift", "capture"]
period_ns = 20.0
uncertainty_ns = [0.008, 0.030]

[[timing.port]]
name = "iq_*"
modes = ["func", "bist"]
input_ns = [0.0, 0.420]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5

[[timing.port]]
name = "rpt_*"
modes = ["func", "bist"]
input_ns = [0.0, 0.380]
output_ns = [0.0, 0.380]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5

[[timing.port]]
name = "llr_*"
modes = ["func", "bist"]
input_ns = [0.0, 0.470]
output_ns = [0.0, 0.470]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5

[[timing.port]]
name = "ring_in_*"
modes = ["func", "bist", "shift", "capture"]
input_ns = [0.0, 4.0]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5

[[timing.port]]
name = "ring_out_*"
modes = ["func", "bist", "shift", "capture"]
output_ns = [0.0, 4.0]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5

[[timing.port]]
name = "tms"
modes = ["func", "bist", "shift", "capture"]
input_ns = [0.0, 8.0]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5

[[timing.port]]
name = "tdi"
modes = ["func", "bist", "shift", "capture"]
input_ns = [0.0, 8.0]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5

[[timing.port]]
name = "tdo"
modes = ["func", "bist", "shift", "capture"]
output_ns = [0.0, 8.0]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5

[[goal]]
figure = "bench_llr_latency_cycles"
max = 11

[[goal]]
figure = "bench_bist_cycles"
min = 1
max = 40000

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
