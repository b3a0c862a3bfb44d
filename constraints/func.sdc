# clocks
create_clock -name core_clk -period 1000 [get_ports core_clk]
create_clock -name cfg_clk -period 2000 [get_ports cfg_clk]

set_clock_uncertainty -setup 30 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# cfg_clk comes from a divider flop in the SoC top and reaches its pin 0 to 100 ps
# after core_clk at the slow corner, 0 to 50 ps at the fast one. The window is
# uncertainty between the two clocks, not source latency, because the register
# port's own paths are launched by the same divided clock and share its delay.
set cfg_clk_window 100
if {[info exists ::env(SIGNOFF_ROLE)] && $::env(SIGNOFF_ROLE) eq "fast"} {
  set cfg_clk_window 50
}
set_clock_uncertainty -from [get_clocks core_clk] -to [get_clocks cfg_clk] -setup 30
set_clock_uncertainty -from [get_clocks core_clk] -to [get_clocks cfg_clk] -hold [expr {8 + $cfg_clk_window}]
set_clock_uncertainty -from [get_clocks cfg_clk] -to [get_clocks core_clk] -setup [expr {30 + $cfg_clk_window}]
set_clock_uncertainty -from [get_clocks cfg_clk] -to [get_clocks core_clk] -hold 8

if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

# derates
set_timing_derate -early -cell_delay -net_delay 0.95
set_timing_derate -late -cell_delay -net_delay 1.05

# the SRAM macros have a typical view only, so their delays spread by 10% and
# their setup and hold checks grow by 10% on both sides
set sram_cells [get_lib_cells {*/fakeram_256x128 */fakeram_256x64 */fakeram7_64x256}]
set_timing_derate -early -cell_delay 0.90 $sram_cells
set_timing_derate -late -cell_delay 1.10 $sram_cells
set_timing_derate -early -cell_check 1.10 $sram_cells
set_timing_derate -late -cell_check 1.10 $sram_cells

# functional mode holds the scan enable low
set_case_analysis 0 [get_ports scan_enable]

# drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 4 [all_outputs]

source /opt/signoff/sdc.tcl
set core_reference [at_mean_arrival core_clk]
set cfg_reference [at_mean_arrival cfg_clk]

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

# scan chains run on either clock, so each scan port carries both
set scan_inputs [get_ports {scan_in[*]}]
set scan_outputs [get_ports {scan_out[*]}]
set_input_delay {*}$core_reference -max 500 $scan_inputs
set_input_delay {*}$core_reference -min 0 $scan_inputs
set_input_delay {*}$cfg_reference -max 500 -add_delay $scan_inputs
set_input_delay {*}$cfg_reference -min 0 -add_delay $scan_inputs
set_output_delay {*}$core_reference -max 500 $scan_outputs
set_output_delay {*}$core_reference -min 0 $scan_outputs
set_output_delay {*}$cfg_reference -max 500 -add_delay $scan_outputs
set_output_delay {*}$cfg_reference -min 0 -add_delay $scan_outputs
