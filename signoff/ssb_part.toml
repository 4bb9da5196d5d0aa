include = "signoff/ssb_part.limits.toml"
design = "designs/ssb_part.json"

[files]
synth = "build/ssb_part/synth/ssb_part.v"
def = "build/ssb_part/place/ssb_part.def"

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
