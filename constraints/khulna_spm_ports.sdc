source /opt/signoff/sdc.tcl

if {![info exists shift_mode]} {
    set shift_mode 0
}

# budgets
# In shift mode every port gets 40% of the 10 ns period, since only the chains are timed. The scan
# ports carry data only in shift mode, so the functional mode gives them a small budget.
if {$shift_mode} {
    set core_budget 4000
    set fill_budget 4000
    set ring_budget 4000
    set scan_budget 4000
} else {
    set core_budget 325
    set fill_budget 365
    set ring_budget 8000
    set scan_budget 100
}

# drivers and loads
if {![info exists ideal_drivers] || !$ideal_drivers} {
    set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
}
set_load 10 [all_outputs]

set clk_outside [at_mean_arrival clk]
set ring_outside [at_mean_arrival ring_clk]

# core ports
set core_inputs [get_ports {core_req_valid* core_req_write* core_req_addr* core_req_wdata* core_req_strb*}]
set core_outputs [get_ports {core_req_ready* core_rsp_valid* core_rsp_rdata*}]
set_input_delay {*}$clk_outside -max $core_budget $core_inputs
set_input_delay {*}$clk_outside -min 0 $core_inputs
set_output_delay {*}$clk_outside -max $core_budget $core_outputs
set_output_delay {*}$clk_outside -min 0 $core_outputs

# through-bus
set fill_inputs [get_ports {fill_in_valid fill_in_data* fill_in_side* fill_credit_in* fill_rst_n}]
set fill_outputs [get_ports {fill_out_valid fill_out_data* fill_out_side* fill_credit_out*}]
set_input_delay {*}$clk_outside -max $fill_budget $fill_inputs
set_input_delay {*}$clk_outside -min 0 $fill_inputs
set_output_delay {*}$clk_outside -max $fill_budget $fill_outputs
set_output_delay {*}$clk_outside -min 0 $fill_outputs

# register ring
set ring_inputs [get_ports {ring_in_valid ring_in_data*}]
set ring_outputs [get_ports {ring_out_valid ring_out_data*}]
set_input_delay {*}$ring_outside -max $ring_budget $ring_inputs
set_input_delay {*}$ring_outside -min 0 $ring_inputs
set_output_delay {*}$ring_outside -max $ring_budget $ring_outputs
set_output_delay {*}$ring_outside -min 0 $ring_outputs

# scan chains
# Chains 0 to 9 run on clk and chain 10 on ring_clk.
set clk_scan_inputs [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7] scan_in[8] scan_in[9]}]
set clk_scan_outputs [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7] scan_out[8] scan_out[9]}]
set_input_delay {*}$clk_outside -max $scan_budget $clk_scan_inputs
set_input_delay {*}$clk_outside -min 0 $clk_scan_inputs
set_output_delay {*}$clk_outside -max $scan_budget $clk_scan_outputs
set_output_delay {*}$clk_outside -min 0 $clk_scan_outputs
set_input_delay {*}$ring_outside -max $scan_budget [get_ports {scan_in[10]}]
set_input_delay {*}$ring_outside -min 0 [get_ports {scan_in[10]}]
set_output_delay {*}$ring_outside -max $scan_budget [get_ports {scan_out[10]}]
set_output_delay {*}$ring_outside -min 0 [get_ports {scan_out[10]}]

# scan enable
# scan_en reaches the enable pins of the chains of both clocks, so its delay is given against each.
# Every line adds its delay, so that the SDC read again in a session keeps both clocks' delays.
set_input_delay {*}$clk_outside -max $scan_budget -add_delay [get_ports scan_en]
set_input_delay {*}$clk_outside -min 0 -add_delay [get_ports scan_en]
set_input_delay {*}$ring_outside -max $scan_budget -add_delay [get_ports scan_en]
set_input_delay {*}$ring_outside -min 0 -add_delay [get_ports scan_en]

# asynchronous resets
# rst_n and ring_rst_n reach only the asynchronous pins of their reset synchronizers, which release
# on their own clock, so each port path needs a bound of one clk period and no more
set_input_delay {*}$clk_outside 0 [get_ports rst_n]
set_input_delay {*}$ring_outside 0 [get_ports ring_rst_n]
set_max_delay -ignore_clock_latency -from [get_ports {rst_n ring_rst_n}] $clk_period
# assertion is asynchronous, so there is no removal check against either clock
set_false_path -hold -from [get_ports {rst_n ring_rst_n}]
