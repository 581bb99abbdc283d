include = "signoff/hhd.limits.toml"
design = "design.json"

[files]
synth = "build/hhd/synth/hhd.v"
def = "build/hhd/layout/final.def"
gds = "build/hhd/layout/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/hhd_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/hhd_shift.sdc"]

[[macro]]
name = "fakeregfile_128x64"
model = ["rtl/models/fakeregfile_128x64.sv"]

[[macro]]
name = "fakeram7_64x256"
model = ["rtl/models/fakeram7_64x256.sv"]
