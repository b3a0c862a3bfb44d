# One detailed route of the ECO's touched nets, attempt ECO_ATTEMPT, in a process of its own
# (flow/eco_route.sh runs the attempts). It reads 7_eco_current.odb, which flow/eco_route.sh
# starts from 7_eco_placed.odb. From the second attempt on, the nets that the last attempt
# left in trouble lose their wires first, and the database is written again before routing,
# so that an attempt that stops keeps them off for the next:
# - a route that stopped on a pin without access point (DRT-1231): the net of that pin;
# - a route that ended with violations: every signal net named in the report (a clock net
#   only where no signal net is named, a supply or a cell never) and every signal net whose
#   global route comes within ECO_RIP_MARGIN (um) of a violation.
# A clean route writes 7_eco.odb; one with violations writes 7_eco_current.odb for the next.
#
# Why a process per attempt: run one after the other in one session, a route after one that
# stopped on DRT-1231 began with the stopped route's violations already counted and ended
# with the same ones whatever nets had lost their wires (run record 019: the same 19, then
# 9, on two test plans), while a route in a fresh session of the same database was clean.
source flow/platform.tcl
set build $::env(BUILD_DIR)
set attempt $::env(ECO_ATTEMPT)
read_db $build/7_eco_current.odb
set_thread_count $::env(ROUTE_THREADS)
set block [ord::get_db_block]
set reports $build/reports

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

# the nets that attempt n names in its log (DRT-1231) or its violation report
proc eco_named {n} {
  set log $::reports/eco_route_$n.log
  set report $::reports/eco_route_drc_$n.rpt
  if {![file exists $log]} {
    error "eco: no log of route attempt $n ($log)"
  }
  set channel [open $log]
  set text [read $channel]
  close $channel
  set named {}
  if {[regexp {ERROR DRT-} $text]} {
    foreach {line name} [regexp -all -inline {Pin (\S+) does not have access point} $text] {
      set iterm [$::block findITerm $name]
      if {$iterm eq "NULL"} {
        # the log escapes the brackets of the instance name
        set plain [string map {\\ {}} $name]
        set inst [$::block findInst [string range $plain 0 [expr {[string last / $plain] - 1}]]]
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
      error "eco: route attempt $n stopped on an error that names no pin, see $log"
    }
    return [lsort -unique $named]
  }
  if {![file exists $report]} {
    error "eco: route attempt $n wrote no violation report"
  }
  set channel [open $report]
  set text [read $channel]
  close $channel
  set left [regexp -all {violation type:} $text]
  if {!$left} {
    error "eco: route attempt $n left no violation, so there is nothing to route again"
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
  # test plan (record 018), so every signal net whose global route comes within
  # ECO_RIP_MARGIN of a violation loses its wire too.
  lappend named {*}[eco_nets_near $boxes $::env(ECO_RIP_MARGIN)]
  return [lsort -unique $named]
}

if {$attempt > 1} {
  set named [eco_named [expr {$attempt - 1}]]
  foreach name $named {
    set net [eco_net $name]
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
  puts "eco: route attempt $attempt: [llength $named] nets lose their wires: [join $named { }]"
  write_db $build/7_eco_current.odb
}

set_routing_layers -signal M2-$::env(TOP_SIGNAL_LAYER) -clock M4-$::env(TOP_SIGNAL_LAYER)
set log $reports/eco_route_$attempt.log
set report $reports/eco_route_drc_$attempt.rpt
file delete -force $report
set command [list detailed_route -output_drc $report \
  -droute_end_iter $::env(ROUTE_ITERATIONS) -verbose 1]
if {[catch {tee -file $log $command} message]} {
  # the next attempt takes the named pins' nets off; an error that names none stops there
  puts "eco: route attempt $attempt stopped: $message"
  exit
}
if {![file exists $report]} {
  error "eco: route attempt $attempt wrote no violation report"
}
set channel [open $report]
set left [regexp -all {violation type:} [read $channel]]
close $channel
if {$left} {
  puts "eco: route attempt $attempt ended with $left violations"
  write_db $build/7_eco_current.odb
  exit
}
puts "eco: route attempt $attempt ended clean"
check_placement -verbose
write_db $build/7_eco.odb
