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

# drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 4 [all_outputs]

source /opt/signoff/sdc.tcl
set core_reference [at_mean_arrival core_clk]
set cfg_reference [at_mean_arrival cfg_clk]

# scan chains run on either clock, so each scan port carries both; scan_budget is
# the mode's own
set scan_inputs [get_ports {scan_in[*]}]
set scan_outputs [get_ports {scan_out[*]}]
set_input_delay {*}$core_reference -max $scan_budget $scan_inputs
set_input_delay {*}$core_reference -min 0 $scan_inputs
set_input_delay {*}$cfg_reference -max $scan_budget -add_delay $scan_inputs
set_input_delay {*}$cfg_reference -min 0 -add_delay $scan_inputs
set_output_delay {*}$core_reference -max $scan_budget $scan_outputs
set_output_delay {*}$core_reference -min 0 $scan_outputs
set_output_delay {*}$cfg_reference -max $scan_budget -add_delay $scan_outputs
set_output_delay {*}$cfg_reference -min 0 -add_delay $scan_outputs
