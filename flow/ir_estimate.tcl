source flow/views.tcl
read_db $build/4_place.odb
read_sdc constraints/func.sdc
source $platform_dir/setRC.tcl
estimate_parasitics -placement

# the kit gives M8 and M9 no resistance, which stops the analysis (PSM-0021);
# these are the extraction rules' figures
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3

# data toggling at a fifth of the clock rate, then the drop is scaled to the grid's sizing power
set_power_activity -input -activity 0.2
set power [lindex [sta::design_power [sta::cmd_scene]] 3]
set supply 0.7
set target $::env(PDN_POWER_MW)
set_pdnsim_net_voltage -net VDD -voltage $supply
set_pdnsim_net_voltage -net VSS -voltage 0
set out [open $build/reports/ir_estimate.txt w]
puts $out [format "power %.1f mW at input activity 0.2" [expr {$power * 1e3}]]
foreach net {VDD VSS} {
  tee -quiet -variable analysis [list analyze_power_grid -net $net -source_type FULL]
  if {![regexp {Worstcase IR drop:\s+([0-9.e+-]+)\s*(m?V)} $analysis -> drop unit]} {
    error "no drop figure for $net"
  }
  if {$unit eq "mV"} {
    set drop [expr {$drop / 1e3}]
  }
  set scaled [expr {$drop * $target / ($power * 1e3)}]
  puts $out [format "%s worst drop %.2f mV (%.2f%%), %.2f%% at %s mW" $net [expr {$drop * 1e3}] \
    [expr {100 * $drop / $supply}] [expr {100 * $scaled / $supply}] $target]
}
close $out
puts [exec cat $build/reports/ir_estimate.txt]
