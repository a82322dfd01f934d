include = "signoff/spm_partition.limits.toml"
design = "designs/spm_partition.json"

[files]
synth = "build/spm_partition/synth.v"
def = "build/spm_partition/final.def"
gds = "build/spm_partition/final.gds"

[[macro]]
name = "fakeram_256x64"
model = ["tb/models/fakeram_256x64.v"]

[[mode]]
name = "func"
sdc = ["constraints/spm_partition_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/spm_partition_shift.sdc"]
