set mode [expr {[info exists ::env(MODE)] ? $::env(MODE) : "func"}]
set period [dict get {func 943 shift 10000} $mode]

# core_clk
create_clock -name core_clk -period $period [get_ports core_clk]
set_clock_uncertainty -setup 28 [get_clocks core_clk]
set_clock_uncertainty -hold 8 [get_clocks core_clk]

# Functional timing holds scan_en at 0, so that shift paths and the forced-open
# clock gates stay out of it. The shift mode leaves it free.
if {$mode eq "func"} {
  set_case_analysis 0 [get_ports scan_en]
}

# top registers drive and sample the ports across up to about 170 um of the top
set port_budget 350
set port_driver BUFx2_ASAP7_75t_R
set port_load 4

set data_inputs [get_ports {in_* rd_* cfg_* rst_n slice_id[*]}]
set scan_inputs [get_ports {scan_en scan_in[*]}]
set data_outputs [get_ports {res_*}]
set scan_outputs [get_ports {scan_out[*]}]

set_load $port_load [all_outputs]
set_driving_cell -lib_cell $port_driver -pin Y [all_inputs]

# variation, with 10% on the memory because its view is typical only
set_timing_derate -early 0.95 -cell_delay -net_delay
set_timing_derate -late 1.05 -cell_delay -net_delay
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeram_256x64]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeram_256x64]

# slice ports
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival core_clk]
set_input_delay {*}$outside -max $port_budget $data_inputs
set_input_delay {*}$outside -min 0 $data_inputs
set_output_delay {*}$outside -max $port_budget $data_outputs
set_output_delay {*}$outside -min 0 $data_outputs

# scan ports
set_input_delay {*}$outside -max $port_budget $scan_inputs
set_input_delay {*}$outside -min 0 $scan_inputs
set_output_delay {*}$outside -max $port_budget $scan_outputs
set_output_delay {*}$outside -min 0 $scan_outputs
