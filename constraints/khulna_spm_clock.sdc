if {![info exists clk_period]} {
    set clk_period 813.8
}
if {![info exists ring_period]} {
    set ring_period 20000.0
}

# clk
create_clock -name clk -period $clk_period [get_ports clk]
set_clock_uncertainty -setup 25 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# ring_clk
create_clock -name ring_clk -period $ring_period [get_ports ring_clk]
set_clock_uncertainty -setup 25 [get_clocks ring_clk]
set_clock_uncertainty -hold 8 [get_clocks ring_clk]

# crossings between ring_clk and clk
# Each crossing is a request or acknowledge through a two-flop synchronizer, and the data beside it
# is held stable while the request is high, so these paths only need a bound of one clk period.
set_max_delay -ignore_clock_latency -from [get_clocks ring_clk] -to [get_clocks clk] $clk_period
# the synchronizers cover hold on the ring to clk crossings
set_false_path -hold -from [get_clocks ring_clk] -to [get_clocks clk]
# the acknowledge and the status capture cross back the same way, bounded to one clk period
set_max_delay -ignore_clock_latency -from [get_clocks clk] -to [get_clocks ring_clk] $clk_period
# the synchronizers cover hold on the clk to ring crossings
set_false_path -hold -from [get_clocks clk] -to [get_clocks ring_clk]

# on-chip variation
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# the subscriber SRAMs have a typical view only, so their arcs get twice the margin
set_timing_derate -early -cell_delay 0.90 [get_lib_cells */fakeram7_256x32]
set_timing_derate -late -cell_delay 1.10 [get_lib_cells */fakeram7_256x32]
