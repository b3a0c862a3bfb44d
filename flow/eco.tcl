source flow/corners.tcl
read_db $build/7_route.odb
set ::clock_tree_built 1
read_sdc constraints/func.sdc
set_thread_count $::env(ROUTE_THREADS)

source $platform_dir/setRC.tcl
set_routing_layers -signal M2-$::env(TOP_SIGNAL_LAYER) -clock M4-$::env(TOP_SIGNAL_LAYER)
set_global_routing_layer_adjustment M2-M4 $::env(ROUTE_ADJUSTMENT)
set_global_routing_layer_adjustment M5-$::env(TOP_SIGNAL_LAYER) $::env(ROUTE_ADJUSTMENT_UPPER)
set_dont_use [lmap pattern $::env(SYNTH_DONT_USE) { get_lib_cells */$pattern }]
source flow/hold_delays.tcl
source flow/legalize.tcl
set reports $build/reports
set block [ord::get_db_block]

# parasitics of the routed wires; the kit has one set of extraction rules, so both corners
# read the same file
proc extract_routed {spef} {
  define_process_corner -ext_model_index 0 nominal
  extract_parasitics -ext_model_file $::platform_dir/rcx_patterns.rules
  write_spef $spef
  read_spef -corner slow $spef
  read_spef -corner fast $spef
}

proc placement_of_cells {} {
  set places {}
  foreach inst [[ord::get_db_block] getInsts] {
    dict set places [$inst getName] [list [$inst getLocation] [[$inst getMaster] getName]]
  }
  return $places
}

# a port whose net reaches logic other than a buffer or an inverter gets a buffer of its
# own beside it
proc buffer_bare_ports {tag} {
  set count 0
  foreach bterm [[ord::get_db_block] getBTerms] {
    set net [$bterm getNet]
    if {$net eq "NULL" || [$bterm getSigType] ne "SIGNAL" || [$bterm getName] in {core_clk cfg_clk}} {
      continue
    }
    set bare 0
    foreach iterm [$net getITerms] {
      set cell [[[$iterm getInst] getMaster] getName]
      if {![regexp {^(BUF|HB|INV|CKINV)} $cell]} {
        set bare 1
      }
    }
    if {!$bare} {
      continue
    }
    set box [$bterm getBBox]
    set location [list [ord::dbu_to_microns [expr {([$box xMin] + [$box xMax]) / 2}]] \
      [ord::dbu_to_microns [expr {([$box yMin] + [$box yMax]) / 2}]]]
    insert_buffer -buffer_cell BUFx4_ASAP7_75t_R -net [$net getName] -location $location \
      -buffer_name ${tag}_[incr count]
  }
  puts "port buffers $tag: $count"
}

extract_routed $build/eco_0.spef
report_corner_timing $reports/eco_0.txt

for {set round 1} {$round <= $::env(ECO_ROUNDS)} {incr round} {
  set before [placement_of_cells]
  global_route -start_incremental

  # setup by sizing alone, on the extracted wires
  repair_timing -setup -setup_margin $::env(SETUP_MARGIN) -skip_buffering -skip_gate_cloning \
    -skip_buffer_removal -skip_pin_swap -verbose

  # hold delays, then a buffer at every port that meets logic directly, then the slews
  # and loads of the new cells under the placement estimate
  insert_hold_delays $::env(HOLD_MARGIN) $::env(HOLD_SETUP_RESERVE) eco$round 1
  buffer_bare_ports eco${round}_port
  repair_design
  legalize

  # the router keeps a net's old wires, so every net on a new, moved or resized cell
  # loses them and is routed again
  set touched {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $before $name] && [dict get $before $name] eq [list [$inst getLocation] [[$inst getMaster] getName]]} {
      continue
    }
    foreach term [$inst getITerms] {
      set net [$term getNet]
      if {$net ne "NULL" && ![$net isSpecial]} {
        dict set touched [$net getName] $net
      }
    }
  }
  foreach net [dict values $touched] {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
  }
  puts "eco round $round: [dict size $touched] nets to route again"
  global_route -end_incremental -congestion_report_file $reports/eco_congestion_$round.rpt
  detailed_route -output_drc $reports/eco_drc_$round.rpt -droute_end_iter $::env(ROUTE_ITERATIONS) -verbose 1

  extract_routed $build/eco_$round.spef
  report_corner_timing $reports/eco_$round.txt
}

check_placement -verbose
write_db $build/7_eco.odb
tee -quiet -file $reports/eco_paths.txt {report_checks -path_delay max -group_path_count 5 -sort_by_slack -fields {slew cap fanout} -digits 1}
tee -quiet -append -file $reports/eco_paths.txt {report_checks -path_delay min -group_path_count 5 -sort_by_slack -digits 1 -corner fast}
puts [exec cat $reports/eco_$::env(ECO_ROUNDS).txt]
