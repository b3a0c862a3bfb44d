# the ECO on the routed database: threshold swaps and hold delay chains chosen by flow/eco.tcl
# on the extracted routes, applied in a session of its own because extraction drops the
# router's patches from the database that it runs on. Without hold chains the result is
# 7_eco.odb; with them it is 7_eco_placed.odb, whose touched nets flow/eco_route.sh routes.
set flow_corners {slow}
source flow/corners.tcl
read_db $build/7_route.odb
set_thread_count $::env(ROUTE_THREADS)
set block [ord::get_db_block]

# swaps: twins have the same outline and pins, so no wire changes
set count 0
proc swap {name master} {
  set inst [$::block findInst $name]
  set twin [[ord::get_db] findMaster $master]
  if {$inst eq "NULL" || $twin eq "NULL"} {
    error "cannot swap $name to $master"
  }
  $inst swapMaster $twin
  incr ::count
}
source $build/eco_swaps.tcl
puts "eco: $count cells swapped on the routed database"

# hold delay chains, each at its pin as in flow/eco.tcl; the chains need routing, so the
# routed nets stay and only the nets whose pins changed are routed again
set chains {}
proc hold_delay {name cells slack} {
  lappend ::chains [list $name $cells]
}
source $build/eco_hold.tcl

if {[llength $chains]} {
  set_routing_layers -signal M2-$::env(TOP_SIGNAL_LAYER) -clock M4-$::env(TOP_SIGNAL_LAYER)
  set_global_routing_layer_adjustment M2-M4 $::env(ROUTE_ADJUSTMENT)
  set_global_routing_layer_adjustment M5-$::env(TOP_SIGNAL_LAYER) $::env(ROUTE_ADJUSTMENT_UPPER)
  global_route -start_incremental

  set existing {}
  foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED"} {
      lappend existing $inst
    }
  }
  set touched {}
  set cells 0
  foreach entry $chains {
    lassign $entry name chain
    set iterm [sta::sta_to_db_pin [get_pins $name]]
    dict set touched [[$iterm getNet] getName] 1
    lassign [$iterm getAvgXY] found x y
    foreach cell $chain {
      set net [[$iterm getNet] getName]
      insert_buffer -buffer_cell $cell -net $net -load_pins [get_pins $name] \
        -location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]] -buffer_name eco_hold_[incr cells]
      dict set touched [[$iterm getNet] getName] 1
    }
  }

  # only the new cells move in legalization
  foreach inst $existing {
    $inst setPlacementStatus LOCKED
  }
  detailed_placement
  foreach inst $existing {
    $inst setPlacementStatus PLACED
  }

  # the nets whose pins changed lose their old wires, so that the router takes them anew
  foreach name [dict keys $touched] {
    set net [$block findNet $name]
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
  }
  global_route -end_incremental -congestion_report_file $build/reports/eco_congestion.rpt

  puts "eco: $cells hold delay cells on [llength $chains] endpoints, [dict size $touched] nets to route"
  # the detailed routes run in processes of their own (flow/eco_route.sh)
  check_placement -verbose
  write_db $build/7_eco_placed.odb
  exit
}
check_placement -verbose
write_db $build/7_eco.odb
