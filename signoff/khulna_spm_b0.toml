include = "signoff/khulna_spm.limits.toml"
design = "build/b0/designs/khulna_spm.json"
# the timing audit of the top's 3,741 ports had not ended after an hour at the default
patience = 10

[files]
synth = "build/khulna_spm_b0/synth.v"
def = "build/khulna_spm_b0/final.def"
gds = "build/khulna_spm_b0/final.gds"

[[macro]]
name = "fakeram_256x64"
model = ["tb/models/fakeram_256x64.v"]

[[macro]]
name = "fakeram7_256x32"
model = ["tb/models/fakeram7_256x32.v"]

# the B0 partition's views
[[macro]]
name = "spm_partition"
lef = "build/spm_partition_b0/abstract/spm_partition.lef"
gds = "build/spm_partition_b0/final.gds"
lib = { slow = "build/spm_partition_b0/abstract/spm_partition_slow.lib", typical = "build/spm_partition_b0/abstract/spm_partition_typ.lib", fast = "build/spm_partition_b0/abstract/spm_partition_fast.lib" }

[[mode]]
name = "func"
sdc = ["constraints/khulna_spm_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/khulna_spm_shift.sdc"]

# scan ports are held by case analysis in func; 100 ps keeps the partitions' chain ends timed
[[timing.port]]
name = "scan_*"
modes = ["func"]
input_ns = [0.0, 0.1]
output_ns = [0.0, 0.1]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 10

[[timing.port]]
name = ["clk", "ring_clk", "rst_n", "ring_rst_n"]
modes = ["func"]
driver = "BUFx2_ASAP7_75t_R"

[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 10

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flip-flops are swapped in after the floorplan and the chains are stitched by location after global placement"

# the register ring's clk and ring_clk sides, as the specification's register ring section gives them
[[crossing]]
scheme = "synchroniser"
from = ["u_ring.acknowledge_status", "u_ring.acknowledge_subscriber", "u_ring.clk_busy_status", "u_ring.clk_busy_subscriber", "u_ring.request"]
reason = "request, acknowledge and busy flags of the ring's four-phase handshake, each into a two-stage synchronizer"

[[crossing]]
scheme = "qualified"
from = ["u_ring.held_write", "u_ring.held_index", "u_ring.held_data"]
reason = "the ring station's held command stays unchanged while its request is high, and the clk side loads it only on the synchronized request"

# B0's copy of the written bit 24 is the status station's spare ring_clk flip-flop
[[crossing]]
scheme = "qualified"
from = ["spare_station_*"]
to = ["spare_status_*"]
reason = "the station's own copy of the written bit 24 is loaded as the command is taken and stays unchanged while the request is high, and the stall flag reads it only in the clear strobe of the synchronized request"

[[crossing]]
scheme = "qualified"
from = ["u_ring.sram_rdata_capture", "u_status.capture"]
to = ["u_ring.held_data"]
reason = "read data stays unchanged until the acknowledge, and the ring side loads it only on the synchronized acknowledge"

[[crossing]]
scheme = "reset"
from = ["rst_n"]
to = ["u_reset_sync.first_q", "u_reset_sync.second_q"]
modes = ["func"]
reason = "asynchronous assertion, release through the clk reset synchronizer"

[[crossing]]
scheme = "reset"
from = ["ring_rst_n"]
to = ["u_ring_reset_sync.first_q", "u_ring_reset_sync.second_q"]
modes = ["func"]
reason = "asynchronous assertion, release through the ring_clk reset synchronizer"

# B0 rewires spare cells of A0's routed top in metal and vias alone
# The start is A0's routed DEF, because the sign-off tools do not read the newer database schema that
# the router writes.
[frozen]
start = "build/khulna_spm/final.def"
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

# the bench runs of both changes
[[extra_bench]]
top = "tb_b0_khulna_spm"
files = ["build/b0/tb/models/ICGx1_ASAP7_75t_R.v", "build/b0/tb/spm_ref_model.sv", "build/b0/tb/tb_b0_khulna_spm.sv"]
timescale = "1ns/1ps"
plusargs = ["+test=queue", "+test=stall", "+test=stall_resets"]

[power]
workload = "test=workload"
