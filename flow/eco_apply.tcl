# the ECO on the routed database: threshold swaps and hold delay chains chosen by flow/eco.tcl
# on the extracted routes, applied in a session of its own because extraction drops the
# router's patches from the database that it runs on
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

  # a net by the router's name, which escapes the brackets of flattened names as the
  # database does, or without the escapes
  proc eco_net {name} {
    set net [$::block findNet $name]
    if {$net eq "NULL"} {
      set net [$::block findNet [string map {\\ {}} $name]]
    }
    if {$net eq "NULL"} {
      error "eco: no net $name in the database"
    }
    return $net
  }

  # the signal nets whose global route guides come within margin (um) of one of the boxes
  proc eco_nets_near {boxes margin} {
    set near {}
    set grown {}
    foreach box $boxes {
      lassign $box x0 y0 x1 y1
      lappend grown [list [ord::microns_to_dbu [expr {$x0 - $margin}]] [ord::microns_to_dbu [expr {$y0 - $margin}]] \
        [ord::microns_to_dbu [expr {$x1 + $margin}]] [ord::microns_to_dbu [expr {$y1 + $margin}]]]
    }
    foreach net [$::block getNets] {
      if {[$net isSpecial] || [$net getSigType] ne "SIGNAL"} {
        continue
      }
      foreach guide [$net getGuides] {
        set rect [$guide getBox]
        set gx0 [$rect xMin]
        set gy0 [$rect yMin]
        set gx1 [$rect xMax]
        set gy1 [$rect yMax]
        set hit 0
        foreach box $grown {
          lassign $box x0 y0 x1 y1
          if {$gx0 <= $x1 && $gx1 >= $x0 && $gy0 <= $y1 && $gy1 >= $y0} {
            set hit 1
            break
          }
        }
        if {$hit} {
          lappend near [$net getName]
          break
        }
      }
    }
    return $near
  }

  # The router can stop on a pin of an untouched net that lost its access point to the new
  # cells (DRT-1231), or end with shorts between a net that was routed again and an untouched
  # neighbour whose wire it keeps (record 018: 39 shorts on M6 along the pass-through bus,
  # which no further iteration changed). Either way every net that the log or the violation
  # report names loses its wire and the route runs again from the global routes, at most
  # ECO_ROUTE_ATTEMPTS times; a route that still ends with violations stops the flow.
  for {set attempt 1} {1} {incr attempt} {
    set log $build/reports/eco_route_$attempt.log
    set report $build/reports/eco_route_drc_$attempt.rpt
    file delete -force $report
    set command [list detailed_route -output_drc $report \
      -droute_end_iter $::env(ROUTE_ITERATIONS) -verbose 1]
    set failed [catch {tee -file $log $command} message]
    set named {}
    if {$failed} {
      set channel [open $log]
      set text [read $channel]
      close $channel
      foreach {line name} [regexp -all -inline {Pin (\S+) does not have access point} $text] {
        set iterm [$block findITerm $name]
        if {$iterm eq "NULL"} {
          # the log escapes the brackets of the instance name
          set plain [string map {\\ {}} $name]
          set inst [$block findInst [string range $plain 0 [expr {[string last / $plain] - 1}]]]
          if {$inst ne "NULL"} {
            set iterm [$inst findITerm [string range $plain [expr {[string last / $plain] + 1}] end]]
          }
        }
        if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
          error "eco: no pin $name to take the wire off"
        }
        lappend named [[$iterm getNet] getName]
      }
      if {![llength $named]} {
        error "eco: detailed route failed: $message"
      }
      set cause "pins without access point"
    } else {
      if {![file exists $report]} {
        error "eco: detailed route wrote no violation report"
      }
      set channel [open $report]
      set text [read $channel]
      close $channel
      set left [regexp -all {violation type:} $text]
      if {!$left} {
        break
      }
      # each violation names its shapes' owners: the signal nets among them lose their
      # wires, a clock net only where no signal net is named, a supply or a cell never
      set boxes {}
      foreach {line sources x0 y0 x1 y1} [regexp -all -inline \
          {srcs:([^\n]*)\n\s*bbox = \(([-\d.]+), ([-\d.]+)\) - \(([-\d.]+), ([-\d.]+)\)} $text] {
        lappend boxes [list $x0 $y0 $x1 $y1]
        set signals {}
        set clocks {}
        foreach source [regexp -all -inline {\S+} $sources] {
          if {![regexp {^net:(.+)$} $source -> name]} {
            continue
          }
          set net [eco_net $name]
          if {[$net isSpecial] || [$net getSigType] in {POWER GROUND}} {
            continue
          }
          if {[$net getSigType] eq "CLOCK"} {
            lappend clocks [$net getName]
          } else {
            lappend signals [$net getName]
          }
        }
        lappend named {*}[expr {[llength $signals] ? $signals : $clocks}]
      }
      if {[llength $boxes] != $left} {
        error "eco: read [llength $boxes] of $left violations in $report"
      }
      # Taking off only the named nets gave the same violations again on the 40-endpoint
      # test plan (record 018): their neighbours' wires hold them. So every signal net
      # whose global route comes within ECO_RIP_MARGIN of a violation loses its wire too.
      lappend named {*}[eco_nets_near $boxes $::env(ECO_RIP_MARGIN)]
      set cause "$left violations"
    }
    set named [lsort -unique $named]
    if {$attempt >= $::env(ECO_ROUTE_ATTEMPTS)} {
      write_db $build/7_eco_failed.odb
      error "eco: detailed route attempt $attempt ended with $cause on [llength $named] nets, see $log and $report"
    }
    foreach name $named {
      set net [eco_net $name]
      if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
      }
      dict set touched [$net getName] 1
    }
    puts "eco: route attempt $attempt ended with $cause; [llength $named] nets lose their wires: [join $named { }]"
  }
  puts "eco: $cells hold delay cells on [llength $chains] endpoints, [dict size $touched] nets routed again"
}
check_placement -verbose
write_db $build/7_eco.odb
