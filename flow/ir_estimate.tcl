source flow/views.tcl
read_db $build/4_place.odb
read_sdc constraints/func.sdc
source $platform_dir/setRC.tcl
estimate_parasitics -placement

# the kit gives M8 and M9 no resistance, which stops the analysis (PSM-0021);
# these are the extraction rules' figures
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3

# data toggling at a fifth of the clock rate; the drop is then scaled from the power
# that the analysis counted to the power that the grid is sized for
set_power_activity -input -activity 0.2
set supply 0.7
set target $::env(PDN_POWER_MW)
set_pdnsim_net_voltage -net VDD -voltage $supply
set_pdnsim_net_voltage -net VSS -voltage 0
set out [open $build/reports/ir_estimate.txt w]
foreach net {VDD VSS} {
  tee -quiet -variable analysis [list analyze_power_grid -net $net -source_type FULL]
  if {![regexp {Total power\s*:\s*([0-9.e+-]+)\s*W} $analysis -> power]
      || ![regexp {Worstcase IR drop:\s*([0-9.e+-]+)\s*V} $analysis -> drop]
      || ![regexp {Average IR drop\s*:\s*([0-9.e+-]+)\s*V} $analysis -> average]} {
    error "no power or drop figure for $net"
  }
  set scale [expr {$target / ($power * 1e3)}]
  puts $out [format "%s: %.1f mW, worst drop %.2f mV (%.2f%%, %.2f%% at %s mW), average %.2f mV (%.2f%% at %s mW)" \
    $net [expr {$power * 1e3}] [expr {$drop * 1e3}] [expr {100 * $drop / $supply}] \
    [expr {100 * $drop * $scale / $supply}] $target [expr {$average * 1e3}] [expr {100 * $average * $scale / $supply}] $target]
}
close $out
puts [exec cat $build/reports/ir_estimate.txt]
