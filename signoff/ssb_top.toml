include = "signoff/ssb_top.limits.toml"
design = "designs/ssb_top.json"

[files]
synth = "build/ssb_top/synth/ssb_top.v"
def = "build/ssb_top/4_cts.def"

# Port budgets beyond the locked ones: every port's driver and load; the locked IQ, report and
# LLR budgets held in the test modes as well; scan ports at the partition's clk budget in func and
# bist and at 4 ns of the 10 ns shift period in the test modes; the resets are synchronous inputs
# in the test modes, where test_mode bypasses their synchronizers.
[[timing.port]]
name = "*"
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5

[[timing.port]]
name = "iq_*"
modes = ["shift", "capture"]
input_ns = [0.0, 0.420]

[[timing.port]]
name = "rpt_*"
modes = ["shift", "capture"]
input_ns = [0.0, 0.380]
output_ns = [0.0, 0.380]

[[timing.port]]
name = "llr_*"
modes = ["shift", "capture"]
input_ns = [0.0, 0.470]
output_ns = [0.0, 0.470]

[[timing.port]]
name = "scan_*"
modes = ["func", "bist"]
input_ns = [0.0, 0.4]
output_ns = [0.0, 0.4]

[[timing.port]]
name = "scan_*"
modes = ["shift", "capture"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]

[[timing.port]]
name = "*rst_n"
modes = ["shift", "capture"]
input_ns = [0.0, 4.0]

[[macro]]
name = "fakeram_256x64"
model = ["rtl/sram_models/fakeram_256x64.sv"]

[[macro]]
name = "fakeram_256x128"
model = ["rtl/sram_models/fakeram_256x128.sv"]

[[macro]]
name = "fakeram7_64x28"
model = ["rtl/sram_models/fakeram7_64x28.sv"]

# The partition as hardened, with its views from the layout after its clock tree; gds still to come
[[macro]]
name = "ssb_part"
lef = "build/ssb_part/abstract/ssb_part.lef"
lib = { slow = "build/ssb_part/abstract/ssb_part_slow.lib", typical = "build/ssb_part/abstract/ssb_part_typical.lib", fast = "build/ssb_part/abstract/ssb_part_fast.lib" }

[[mode]]
name = "func"
sdc = ["constraints/ssb_top_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/ssb_top_shift.sdc"]

[[mode]]
name = "capture"
sdc = ["constraints/ssb_top_capture.sdc"]

[[mode]]
name = "bist"
sdc = ["constraints/ssb_top_bist.sdc"]
