# spm_partition: one of the four hardened partitions of Khulna-SPM
kind = "block"
kit = "asap7"
cells = 136000                     # twice the estimate of 68,000 cells as placed

[limits]
ir_drop_pct = 1.0                  # the partition's share of the 3% static drop per rail

[routing]
top_layer = "M5"
top_supply_layer = "M5"         # the requirements' layers of a partition, M1 to M5, hold for supply too

[power]
macro_mw = { fakeram_256x64 = 3.0 }

[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 0.8138                 # 1228.8 MHz
uncertainty_ns = [0.008, 0.025]

[[timing.clock]]
name = "clk"
modes = ["shift"]
period_ns = 10.0                   # scan shift at 100 MHz
uncertainty_ns = [0.008, 0.025]

# outline at 62% utilization of the cells and SRAMs as routed at RTL freeze (21,209 um2), 1.4 tall to 1 wide
[[goal]]
figure = "die_area_um2"
max = 35000
