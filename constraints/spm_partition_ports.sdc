source /opt/signoff/sdc.tcl

# drivers and loads
if {![info exists ideal_drivers] || !$ideal_drivers} {
    set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
}
set_load 10 [all_outputs]

set outside [at_mean_arrival clk]

# core ports
# The top's core port budget of 325 ps grows by 25 ps for the edge channel and port buffer.
set core_budget 350
set core_inputs [get_ports {core_req_valid* core_req_write* core_req_addr* core_req_wdata* core_req_strb*}]
set core_outputs [get_ports {core_req_ready* core_rsp_valid* core_rsp_rdata*}]
set_input_delay {*}$outside -max $core_budget $core_inputs
# Inside the top, the partition's registers take the clock up to about 40 ps after the top's mean
# arrival, which the top's core inputs are timed from, less the port buffer's delay in front of the
# pin, and flat timing reads hold a few ps worse than the block alone. The core inputs therefore
# keep 35 ps of hold margin here: the top has no rows beside those nets to repair them in.
set core_hold_margin 35
set_input_delay {*}$outside -min [expr {-$core_hold_margin}] $core_inputs
set_output_delay {*}$outside -max $core_budget $core_outputs
set_output_delay {*}$outside -min 0 $core_outputs

# links to the top
# Both ends of every link are registers. The partition keeps 200 ps for the short wire between
# pin and register, and the top takes the rest of the period less the setup uncertainty.
set link_budget [expr {$clk_period - $clk_setup_uncertainty - 200}]
set link_inputs [get_ports {up_credit dn_valid dn_data* dn_wmark* ret_valid ret_token* ret_tag*}]
set link_outputs [get_ports {up_valid up_data* dn_credit}]
set_input_delay {*}$outside -max $link_budget $link_inputs
set_input_delay {*}$outside -min 0 $link_inputs
set_output_delay {*}$outside -max $link_budget $link_outputs
set_output_delay {*}$outside -min 0 $link_outputs

# reset and test
set control_inputs [get_ports {rst_n scan_in*}]
set_input_delay {*}$outside -max $link_budget $control_inputs
set_input_delay {*}$outside -min 0 $control_inputs
set_output_delay {*}$outside -max $link_budget [get_ports scan_out*]
set_output_delay {*}$outside -min 0 [get_ports scan_out*]

# The scan enable reaches every flip-flop of the partition. In shift mode the chip takes 40% of the
# period up to the top's port and the top's spine a tenth, so the partition's tree gets the other
# half, less the setup uncertainty. The flow also times the tree at the functional clock, with one
# fifth of that period outside.
if {![info exists shift_mode]} {
    set shift_mode 0
}
if {$shift_mode} {
    set enable_budget [expr {$clk_period / 2}]
} else {
    set enable_budget [expr {$clk_period / 5}]
}
set_input_delay {*}$outside -max $enable_budget [get_ports scan_en]
set_input_delay {*}$outside -min 0 [get_ports scan_en]
