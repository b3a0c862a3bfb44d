# Hold repair in bulk. repair_timing -hold fixes one endpoint a pass and took longer
# than the stage could allow on the thousands of scan inputs and port registers, so
# every endpoint short of the margin at either corner gets a chain of delay cells in
# front of its pin, sized from the cells' fast-corner delay, and only as long as the
# endpoint's setup slack at the slow corner can pay for it. Loads of one net that need
# the same chain share it.

set hold_cells {
  HB4xp67_ASAP7_75t_R 43
  HB3xp67_ASAP7_75t_R 34
  HB2xp67_ASAP7_75t_R 26
  HB1xp67_ASAP7_75t_R 18
}

# slow-corner delay of a cell against its fast-corner delay, at its own small load
set hold_cell_slow_ratio 2.7

proc hold_chain {need} {
  set chain {}
  while {$need > 0} {
    set picked {}
    foreach {cell delay} $::hold_cells {
      if {$delay <= $need || $picked eq {}} {
        set picked $cell
        set picked_delay $delay
      }
      if {$delay <= $need} {
        break
      }
    }
    lappend chain $picked
    set need [expr {$need - $picked_delay}]
  }
  return $chain
}

proc chain_delay {chain} {
  set total 0
  foreach cell $chain {
    set total [expr {$total + [dict get $::hold_cells $cell]}]
  }
  return $total
}

# The port budgets refer to the register whose arrival is nearest the mean at every corner
# at once. With both corners in one session that register can be clocked tens of ps after
# the fast corner's mean, where sign-off, one corner at a time, takes one at the mean, so
# paths from input ports get that offset on top of the margin.
proc reference_offset {} {
  set offset 0.0
  foreach {key pin} [array get ::clock_arrival::chosen] {
    set clock [lindex [split $key ,] 0]
    set times {}
    foreach register [all_registers -clock_pins -clock $clock] {
      if {[regexp {^(SDF|DFF)} [get_property [get_cells -of_objects $register] ref_name]]} {
        lappend times [get_property $register arrival_min_rise]
      }
    }
    if {[llength $times]} {
      set mean [expr {[tcl::mathop::+ {*}$times] / double([llength $times])}]
      set offset [expr {max($offset, [get_property $pin arrival_min_rise] - $mean)}]
    }
  }
  return $offset
}

proc insert_hold_delays {margin setup_margin tag {estimate_placement 0}} {
  set offset [reference_offset]
  set ends {}
  foreach path [find_timing_paths -path_delay min -group_path_count 200000 \
                  -endpoint_path_count 1 -slack_max [expr {$margin + $offset}]] {
    set start [get_property $path startpoint]
    set wanted $margin
    if {[llength [get_ports -quiet [get_full_name $start]]]} {
      set wanted [expr {$margin + $offset}]
    }
    if {[get_property $path slack] < $wanted} {
      lappend ends [get_full_name [get_property $path endpoint]] [expr {[get_property $path slack] - $wanted + $margin}]
    }
  }
  puts [format "hold delays %s: port paths take %.1f ps more for the reference register" $tag $offset]

  # chains by driving net and length
  set groups {}
  set short 0
  set ports 0
  foreach {name slack} $ends {
    set pin [get_pins -quiet $name]
    if {$pin eq {}} {
      incr ports
      continue
    }
    set chain [hold_chain [expr {$margin - $slack}]]
    set setup [get_property $pin slack_max]
    while {[llength $chain] && [chain_delay $chain] * $::hold_cell_slow_ratio > $setup - $setup_margin} {
      set chain [lrange $chain 1 end]
    }
    if {![llength $chain]} {
      incr short
      continue
    }
    set net [get_full_name [get_nets -of_objects $pin]]
    dict lappend groups [list $net $chain] $name
  }

  # a weak delay cell drives at most four loads, all near the first: an HB4xp67 shared by
  # two loads far apart drove 26.7 fF at 621 ps of slew and took 374 ps at SS, which the
  # setup check above, made on the cells' own delay, did not see
  set shared $groups
  set groups {}
  set radius [ord::microns_to_dbu $::env(HOLD_SHARE_RADIUS)]
  dict for {key loads} $shared {
    set places {}
    foreach load $loads {
      lassign [[sta::sta_to_db_pin [get_pins $load]] getAvgXY] found x y
      lappend places [list $load $x $y]
    }
    set group 0
    while {[llength $places]} {
      lassign [lindex $places 0] first x0 y0
      set members [list $first]
      set rest {}
      foreach place [lrange $places 1 end] {
        lassign $place load x y
        if {[llength $members] < 4 && abs($x - $x0) + abs($y - $y0) <= $radius} {
          lappend members $load
        } else {
          lappend rest $place
        }
      }
      dict set groups [concat $key [incr group]] $members
      set places $rest
    }
  }

  # each chain stands at its first load's pin, so that its weak cells drive short wires; with
  # global-route parasitics every insertion would route its nets again, so the placement
  # estimate stands in until the caller times the routes again
  if {$estimate_placement} {
    estimate_parasitics -placement
  }
  set count 0
  set cells 0
  dict for {key loads} $groups {
    lassign $key net chain first
    lassign [[sta::sta_to_db_pin [get_pins [lindex $loads 0]]] getAvgXY] found x y
    set location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]]
    foreach cell $chain {
      set driver_net [get_full_name [get_nets -of_objects [get_pins [lindex $loads 0]]]]
      insert_buffer -buffer_cell $cell -net $driver_net -load_pins [get_pins $loads] \
        -location $location -buffer_name hold_${tag}_[incr count]
      incr cells
    }
  }
  puts [format "hold delays %s: %d endpoints under %.0f ps, %d delay cells in %d chains, %d left for want of setup slack, %d ports left" \
    $tag [expr {[llength $ends] / 2}] $margin $cells [dict size $groups] $short $ports]
  return $cells
}
