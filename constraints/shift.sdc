# clocks
create_clock -name core_clk -period 10000 [get_ports core_clk]
create_clock -name cfg_clk -period 10000 [get_ports cfg_clk]

# clocks, derates, drivers and loads, and the scan ports are common to both modes
set scan_budget 3000
source [file join [file dirname [file normalize [info script]]] common.sdc]

# shift mode holds the scan enable high
set_case_analysis 1 [get_ports scan_enable]

# core_clk ports
set core_inputs [get_ports {fetch_tdata[*] fetch_tvalid fetch_tlast fetch_tuser vector_tready pass_in_* core_rst_n scan_enable}]
set core_outputs [get_ports {fetch_tready vector_tdata[*] vector_tvalid vector_tlast pass_out_*}]
set_input_delay {*}$core_reference -max 3000 $core_inputs
set_input_delay {*}$core_reference -min 0 $core_inputs
set_output_delay {*}$core_reference -max 3000 $core_outputs
set_output_delay {*}$core_reference -min 0 $core_outputs

# cfg_clk ports
set cfg_inputs [get_ports -filter "direction == input" {axil_* cfg_rst_n}]
set cfg_outputs [get_ports -filter "direction == output" axil_*]
set_input_delay {*}$cfg_reference -max 3000 $cfg_inputs
set_input_delay {*}$cfg_reference -min 0 $cfg_inputs
set_output_delay {*}$cfg_reference -max 3000 $cfg_outputs
set_output_delay {*}$cfg_reference -min 0 $cfg_outputs
