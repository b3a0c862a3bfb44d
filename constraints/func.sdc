# clocks
create_clock -name core_clk -period 1000 [get_ports core_clk]
create_clock -name cfg_clk -period 2000 [get_ports cfg_clk]

# clocks, derates, drivers and loads, and the scan ports are common to both modes
set scan_budget 500
source [file join [file dirname [file normalize [info script]]] common.sdc]

# functional mode holds the scan enable low
set_case_analysis 0 [get_ports scan_enable]

# fetch stream
set fetch_inputs [get_ports {fetch_tdata[*] fetch_tvalid fetch_tlast fetch_tuser}]
set_input_delay {*}$core_reference -max 500 $fetch_inputs
set_input_delay {*}$core_reference -min 0 $fetch_inputs
set_output_delay {*}$core_reference -max 500 [get_ports fetch_tready]
set_output_delay {*}$core_reference -min 0 [get_ports fetch_tready]

# vector stream
set vector_outputs [get_ports {vector_tdata[*] vector_tvalid vector_tlast}]
set_input_delay {*}$core_reference -max 400 [get_ports vector_tready]
set_input_delay {*}$core_reference -min 0 [get_ports vector_tready]
set_output_delay {*}$core_reference -max 400 $vector_outputs
set_output_delay {*}$core_reference -min 0 $vector_outputs

# pass-through
set_input_delay {*}$core_reference -max 550 [get_ports pass_in_*]
set_input_delay {*}$core_reference -min 0 [get_ports pass_in_*]
set_output_delay {*}$core_reference -max 450 [get_ports pass_out_*]
set_output_delay {*}$core_reference -min 0 [get_ports pass_out_*]

# register port
set axil_inputs [get_ports -filter "direction == input" axil_*]
set axil_outputs [get_ports -filter "direction == output" axil_*]
set_input_delay {*}$cfg_reference -max 900 $axil_inputs
set_input_delay {*}$cfg_reference -min 0 $axil_inputs
set_output_delay {*}$cfg_reference -max 900 $axil_outputs
set_output_delay {*}$cfg_reference -min 0 $axil_outputs

# resets and scan enable
set_input_delay {*}$core_reference -max 500 [get_ports {core_rst_n scan_enable}]
set_input_delay {*}$core_reference -min 0 [get_ports {core_rst_n scan_enable}]
set_input_delay {*}$cfg_reference -max 500 [get_ports cfg_rst_n]
set_input_delay {*}$cfg_reference -min 0 [get_ports cfg_rst_n]
