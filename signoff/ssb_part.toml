include = "signoff/ssb_part.limits.toml"
design = "designs/ssb_part.json"

[files]
synth = "build/ssb_part/synth/ssb_part.v"
def = "build/ssb_part/4_cts.def"

# Port budgets of the partition, derived in the specification ("Port budgets"): every clk port is
# registered at its pin in both levels, so each side takes 400 ps of the 941 ps period. The ring
# and shift ports take 4 ns of their 10 ns periods.
[[timing.port]]
name = "*"
input_ns = [0.0, 0.400]
output_ns = [0.0, 0.400]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5

[[timing.port]]
name = "ring_*"
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5

[[timing.port]]
name = "scan_*"
modes = ["shift", "capture"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5

[[macro]]
name = "fakeram_256x64"
model = ["rtl/sram_models/fakeram_256x64.sv"]

[[macro]]
name = "fakeram_256x128"
model = ["rtl/sram_models/fakeram_256x128.sv"]

[[macro]]
name = "fakeram7_64x28"
model = ["rtl/sram_models/fakeram7_64x28.sv"]

[[mode]]
name = "func"
sdc = ["constraints/ssb_part_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/ssb_part_shift.sdc"]

[[mode]]
name = "capture"
sdc = ["constraints/ssb_part_capture.sdc"]

[[mode]]
name = "bist"
sdc = ["constraints/ssb_part_bist.sdc"]
