include = "signoff/spm_partition.limits.toml"
design = "build/b0/designs/spm_partition.json"

[files]
synth = "build/spm_partition_b0/synth.v"
def = "build/spm_partition_b0/final.def"
gds = "build/spm_partition_b0/final.gds"

[[macro]]
name = "fakeram_256x64"
model = ["tb/models/fakeram_256x64.v"]

[[macro]]
name = "fakeram7_256x32"
model = ["tb/models/fakeram7_256x32.v"]

[[mode]]
name = "func"
sdc = ["constraints/spm_partition_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/spm_partition_shift.sdc"]

# budgets derived in the specification's partition chapter from the registers on both sides of each link
# the shift mode keeps the functional budget on the core ports
[[timing.port]]
name = "core_*"
input_ns = [0.0, 0.35]
output_ns = [0.0, 0.35]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 10

[[timing.port]]
name = ["up_*", "dn_*", "ret_*", "rst_n", "scan_in*", "scan_out*"]
modes = ["func"]
input_ns = [0.0, 0.5888]
output_ns = [0.0, 0.5888]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 10

[[timing.port]]
name = "scan_en"
modes = ["func"]
input_ns = [0.0, 0.16276]
driver = "BUFx2_ASAP7_75t_R"

# in shift mode the chip and the top's spine take half the period before the partition's pin
[[timing.port]]
name = "scan_en"
modes = ["shift"]
input_ns = [0.0, 5.0]
driver = "BUFx2_ASAP7_75t_R"

[[timing.port]]
name = ["up_*", "dn_*", "ret_*", "rst_n", "scan_in*", "scan_out*"]
modes = ["shift"]
input_ns = [0.0, 9.775]
output_ns = [0.0, 9.775]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 10

[[timing.port]]
name = "clk"
driver = "BUFx2_ASAP7_75t_R"

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flip-flops are swapped in after the floorplan and the chains are stitched by location after global placement"

# B0 rewires spare cells of A0's routed partition in metal and vias alone
# The start is A0's routed DEF, because the sign-off tools do not read the newer database schema that
# the router writes.
[frozen]
start = "build/spm_partition/final.def"
keep = ["base_layers", "clock_tree", "pins", "outline"]
reason = "B0 is a metal-only step of A0: every cell, fill included, stays where A0 placed it, and the clock tree, pins and outline stay as they are"

[[goal]]
figure = "cells_added"
max = 0

[[goal]]
figure = "cells_removed"
max = 0

[[goal]]
figure = "cells_moved"
max = 0

# the bench runs of change a, on the whole block
[[extra_bench]]
top = "tb_b0_khulna_spm"
files = ["build/b0/tb/models/ICGx1_ASAP7_75t_R.v", "build/b0/tb/spm_ref_model.sv", "build/b0/tb/tb_b0_khulna_spm.sv"]
timescale = "1ns/1ps"
plusargs = ["+test=queue"]

[power]
workload = "test=workload"
