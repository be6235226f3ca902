source /opt/signoff/sdc.tcl

set mode func
if {[info exists ::env(MODE)]} {
    set mode $::env(MODE)
}

# clocks
if {$mode eq "func"} {
    set core_period 943
    set reg_period 8000
} else {
    set core_period 10000
    set reg_period 10000
}
create_clock -name core_clk -period $core_period [get_ports core_clk]
create_clock -name reg_clk -period $reg_period [get_ports reg_clk]
set_clock_uncertainty -setup 28 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# on-chip variation
set_timing_derate -early 0.95
set_timing_derate -late 1.05

# test mode
# scan_en selects the scan path of every SDFH flip-flop and forces every clock gate open. Functional timing holds it at 0,
# so that shift paths and the forced-open gates stay out of it. The shift mode leaves it free: with scan_en held at 1,
# OpenSTA passes no rising edge through an ICG cell, and every register behind a clock gate would go untimed.
if {$mode eq "func"} {
    set_case_analysis 0 [get_ports scan_en]
}

# drivers and loads
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 4.0 [get_ports {ig_credit* rp_ack rp_rdata* scan_out*}]
set_load 10.0 [get_ports {eg_valid eg_data* eg_index* eg_last}]

# port budgets
if {$mode eq "func"} {
    set ingress_budget 377
    set egress_budget 613
    set register_budget 4000
    set scan_budget 100
} else {
    set ingress_budget 3000
    set egress_budget 3000
    set register_budget 3000
    set scan_budget 3000
}
set core_outside [at_mean_arrival core_clk]
set reg_outside [at_mean_arrival reg_clk]

# ingress
set_input_delay {*}$core_outside -max $ingress_budget [get_ports {ig_valid* ig_index* ig_data*}]
set_input_delay {*}$core_outside -min 0 [get_ports {ig_valid* ig_index* ig_data*}]
set_output_delay {*}$core_outside -max $ingress_budget [get_ports ig_credit*]
set_output_delay {*}$core_outside -min 0 [get_ports ig_credit*]

# egress
set_input_delay {*}$core_outside -max $egress_budget [get_ports eg_ready]
set_input_delay {*}$core_outside -min 0 [get_ports eg_ready]
set_output_delay {*}$core_outside -max $egress_budget [get_ports {eg_valid eg_data* eg_index* eg_last}]
set_output_delay {*}$core_outside -min 0 [get_ports {eg_valid eg_data* eg_index* eg_last}]

# register port
set_input_delay {*}$reg_outside -max $register_budget [get_ports {rp_req rp_write rp_addr* rp_wdata*}]
set_input_delay {*}$reg_outside -min 0 [get_ports {rp_req rp_write rp_addr* rp_wdata*}]
set_output_delay {*}$reg_outside -max $register_budget [get_ports {rp_ack rp_rdata*}]
set_output_delay {*}$reg_outside -min 0 [get_ports {rp_ack rp_rdata*}]

# scan
# chains 0 to 38 shift on core_clk and chain 39, the register domain's, on reg_clk, so each pin is timed against
# the clock of its chain in both modes
set core_scan_in {}
set core_scan_out {}
for {set chain 0} {$chain < 39} {incr chain} {
    lappend core_scan_in "scan_in\[$chain\]"
    lappend core_scan_out "scan_out\[$chain\]"
}
set_input_delay {*}$core_outside -max $scan_budget [get_ports $core_scan_in]
set_input_delay {*}$core_outside -min 0 [get_ports $core_scan_in]
set_output_delay {*}$core_outside -max $scan_budget [get_ports $core_scan_out]
set_output_delay {*}$core_outside -min 0 [get_ports $core_scan_out]
set_input_delay {*}$reg_outside -max $scan_budget [get_ports {scan_in[39]}]
set_input_delay {*}$reg_outside -min 0 [get_ports {scan_in[39]}]
set_output_delay {*}$reg_outside -max $scan_budget [get_ports {scan_out[39]}]
set_output_delay {*}$reg_outside -min 0 [get_ports {scan_out[39]}]
if {$mode eq "shift"} {
    set_input_delay {*}$core_outside -max $scan_budget [get_ports scan_en]
    set_input_delay {*}$core_outside -min 0 [get_ports scan_en]
}

# resets
# the reset pins are asynchronous and reach only the two-stage synchronizers, so they get a bound and no hold check
# a zero input delay on their own clock gives the bound a start, without which the paths are left unconstrained
set_input_delay 0 -clock core_clk [get_ports core_rst_n]
set_input_delay 0 -clock reg_clk [get_ports reg_rst_n]
set_max_delay $core_period -ignore_clock_latency -from [get_ports core_rst_n]
set_false_path -hold -from [get_ports core_rst_n]
set_max_delay $reg_period -ignore_clock_latency -from [get_ports reg_rst_n]
set_false_path -hold -from [get_ports reg_rst_n]

# clock crossings
# reg_clk and core_clk are asynchronous; the request, acknowledge and status bits pass through synchronizers and the
# shadow registers are held stable for more than two core cycles around the copy, so one core period bounds every path
set_max_delay $core_period -ignore_clock_latency -from [get_clocks reg_clk] -to [get_clocks core_clk]
set_false_path -hold -from [get_clocks reg_clk] -to [get_clocks core_clk]
set_max_delay $core_period -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks reg_clk]
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks reg_clk]
