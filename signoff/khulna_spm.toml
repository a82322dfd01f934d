include = "signoff/khulna_spm.limits.toml"
design = "designs/khulna_spm.json"

[files]
synth = "build/khulna_spm/synth.v"
def = "build/khulna_spm/final.def"
gds = "build/khulna_spm/final.gds"

[[macro]]
name = "fakeram_256x64"
model = ["tb/models/fakeram_256x64.v"]

[[macro]]
name = "fakeram7_256x32"
model = ["tb/models/fakeram7_256x32.v"]

[[mode]]
name = "func"
sdc = ["constraints/khulna_spm_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/khulna_spm_shift.sdc"]
