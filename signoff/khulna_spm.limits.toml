# khulna_spm: the top level, with four spm_partition instances
kind = "block"
kit = "asap7"
cells = 60000                      # twice the estimate of 30,000 cells of the top's own

[limits]
ir_drop_pct = 2.0                  # the top's share of the 3% static drop per rail

[routing]
top_layer = "M7"
top_supply_layer = "M7"         # the requirements' layers of the top, M1 to M7, hold for supply too

[power]
macro_mw = { fakeram7_256x32 = 2.0 }

[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 0.8138                 # 1228.8 MHz, ten times 122.88 Msps
uncertainty_ns = [0.008, 0.025]

[[timing.clock]]
name = "ring_clk"
modes = ["func"]
period_ns = 20.0                   # 50 MHz, asynchronous to clk
uncertainty_ns = [0.008, 0.025]

[[timing.clock]]
name = ["clk", "ring_clk"]
modes = ["shift"]
period_ns = 10.0                   # scan shift at 100 MHz
uncertainty_ns = [0.008, 0.025]

[[timing.port]]
name = "core_*"
modes = ["func"]
input_ns = [0.0, 0.325]
output_ns = [0.0, 0.325]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 10

[[timing.port]]
name = "fill_*"
modes = ["func"]
input_ns = [0.0, 0.365]
output_ns = [0.0, 0.365]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 10

[[timing.port]]
name = ["ring_in_*", "ring_out_*"]
modes = ["func"]
input_ns = [0.0, 8.0]
output_ns = [0.0, 8.0]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 10

# sustained workload: four core accesses, one forwarded write out and one in, per partition and cycle
[[goal]]
figure = "bench_accesses_per_cycle"
min = 4.0

[[goal]]
figure = "bench_forwarded_out_per_cycle"
min = 1.0

[[goal]]
figure = "bench_forwarded_in_per_cycle"
min = 1.0

# a forwarded store reaches a remote bank within 11 cycles without contention
[[goal]]
figure = "bench_forward_latency_cycles"
max = 11

# four partition outlines at 62% utilization, two by two with their channels, 1.1 tall to 1 wide
[[goal]]
figure = "die_area_um2"
max = 194000
