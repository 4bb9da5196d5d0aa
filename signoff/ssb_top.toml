include = "signoff/ssb_top.limits.toml"
design = "designs/ssb_top.json"

[files]
synth = "build/ssb_top/synth/ssb_top.v"
def = "build/ssb_top/place/ssb_top.def"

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
