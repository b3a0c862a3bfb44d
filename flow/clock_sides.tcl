# Registers clustered across an SRAM from their leaf buffer.
#
# The tree builder clusters a leaf's registers by distance alone, so registers in the
# channel beside a window bank can share a leaf buffer with registers on the bank's other
# side. Their wire then has to cross the bank: the bank blocks M1 to M4, and M5 to M7 over
# it carry the fetch data, so the global router took such a wire round the bank's end. In
# the layout of record 020 one such branch was 140 um long, mostly on M2 and M3, and its far
# register's clock pin saw 133 ps of slew at TT against the limit of 60 ps; the nine pins
# over the limit were all registers across a bank from their leaf buffer.
#
# Each register whose leaf buffer lies across an SRAM from it (both L-shaped paths between
# the two pins run through the macro) is moved to the nearest leaf buffer of the same clock
# source (the same clock gate or port, through the tree's buffers) that is on its own side
# and nearer than its own, as long as that leaf stays within the largest fanout the tree
# builder gave any leaf. Taking a leaf on the register's side up to twice as far away
# put two registers of u_sad_array on a leaf of 83 um of spread, routed on M2 and M3 only,
# with 64 and 58 ps of slew at TT on the global routes.
#
# The registers that are left across a macro get a leaf buffer of their own on their side:
# a copy of their leaf's buffer, at the same level of the tree (its input on the net that
# feeds their leaf buffer), placed at their pins' centre and legalized with the repair
# stage's cells. Registers of one leaf within SIDE_GROUP of each other share it. Left on
# their leaf, the two registers above crossed window bank 2 in guides of 141 um, 104 of
# them on M2 and M3, with 114 and 108 ps of slew at TT on the global routes. Such a
# buffer's input wire still crosses the macro; its slew is held to the kit's limit of
# 320 ps, and the leaf balance that follows takes its delay into the leaf's mean. The leaves are balanced afterwards (clock_balance.tcl), so the
# moved register's new latency is taken into that balance.

proc clock_sides_macro_boxes {} {
  # a micron inside the outline, so that a pin at the macro's edge does not count
  set inset [[ord::get_db_block] micronsToDbu 1.0]
  set boxes {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] isBlock]} {
      set box [$inst getBBox]
      lappend boxes [list [expr {[$box xMin] + $inset}] [expr {[$box yMin] + $inset}] \
        [expr {[$box xMax] - $inset}] [expr {[$box yMax] - $inset}]]
    }
  }
  return $boxes
}

proc clock_sides_segment_hits {boxes ax ay bx by} {
  foreach box $boxes {
    lassign $box x0 y0 x1 y1
    if {max($ax, $bx) > $x0 && min($ax, $bx) < $x1 && max($ay, $by) > $y0 && min($ay, $by) < $y1} {
      return 1
    }
  }
  return 0
}

# both L-shaped paths from (x1, y1) to (x2, y2) run through a macro
proc clock_sides_across {boxes x1 y1 x2 y2} {
  set first [expr {[clock_sides_segment_hits $boxes $x1 $y1 $x2 $y1] || [clock_sides_segment_hits $boxes $x2 $y1 $x2 $y2]}]
  set second [expr {[clock_sides_segment_hits $boxes $x1 $y1 $x1 $y2] || [clock_sides_segment_hits $boxes $x1 $y2 $x2 $y2]}]
  return [expr {$first && $second}]
}

proc clock_sides_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return NULL
}

proc clock_sides_is_buffer {inst} {
  string match BUF* [[$inst getMaster] getName]
}

# the net at the top of the buffers above a clock net: a clock gate's output or a port
proc clock_sides_source {net} {
  while 1 {
    set driver [clock_sides_driver $net]
    if {$driver eq "NULL" || ![clock_sides_is_buffer [$driver getInst]]} {
      return [$net getName]
    }
    set input NULL
    foreach iterm [[$driver getInst] getITerms] {
      if {[$iterm isInputSignal]} {
        set input [$iterm getNet]
      }
    }
    if {$input eq "NULL"} {
      return [$net getName]
    }
    set net $input
  }
}

proc clock_sides_xy {iterm} {
  lassign [$iterm getAvgXY] found x y
  if {!$found} {
    error "clock sides: no location for [[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
  }
  return [list $x $y]
}

proc clock_sides_register_pin {iterm} {
  set master [[$iterm getInst] getMaster]
  expr {[$iterm isInputSignal] && [$master isSequential] && ![$master isBlock] \
    && ![string match ICG* [$master getName]]}
}

proc clock_sides_repair {report} {
  set block [ord::get_db_block]
  set boxes [clock_sides_macro_boxes]
  set dbu [$block getDbUnitsPerMicron]

  # leaf nets: driven by a tree buffer, with register clock pins among their loads
  set leaves {}
  set largest 0
  foreach net [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} [$block getNets]] {
    if {[$net getSigType] ne "CLOCK"} {
      continue
    }
    set driver [clock_sides_driver $net]
    if {$driver eq "NULL" || ![clock_sides_is_buffer [$driver getInst]]} {
      continue
    }
    set count 0
    foreach iterm [$net getITerms] {
      if {[clock_sides_register_pin $iterm]} {
        incr count
      }
    }
    if {!$count} {
      continue
    }
    dict set leaves [$net getName] [dict create net $net source [clock_sides_source $net] \
      xy [clock_sides_xy $driver] count $count]
    set largest [expr {max($largest, $count)}]
  }

  set lines {}
  set moved 0
  set kept 0
  foreach name [dict keys $leaves] {
    set leaf [dict get $leaves $name]
    lassign [dict get $leaf xy] dx dy
    set sinks {}
    foreach iterm [[dict get $leaf net] getITerms] {
      if {[clock_sides_register_pin $iterm]} {
        lappend sinks $iterm
      }
    }
    foreach iterm [lsort -command {apply {{a b} {string compare [[$a getInst] getName] [[$b getInst] getName]}}} $sinks] {
      lassign [clock_sides_xy $iterm] x y
      if {![clock_sides_across $boxes $dx $dy $x $y]} {
        continue
      }
      set distance [expr {abs($x - $dx) + abs($y - $dy)}]
      set best ""
      set best_distance $distance
      dict for {other candidate} $leaves {
        if {$other eq $name || [dict get $candidate source] ne [dict get $leaf source]
            || [dict get $candidate count] >= $largest} {
          continue
        }
        lassign [dict get $candidate xy] cx cy
        set candidate_distance [expr {abs($x - $cx) + abs($y - $cy)}]
        if {$candidate_distance < $best_distance && ![clock_sides_across $boxes $cx $cy $x $y]} {
          set best $other
          set best_distance $candidate_distance
        }
      }
      set register [[$iterm getInst] getName]
      if {$best eq ""} {
        incr kept
        lappend lines [format "across %s on %s, %.1f um across a macro, no nearer leaf of %s on its side" \
          $register $name [expr {double($distance) / $dbu}] [dict get $leaf source]]
        continue
      }
      $iterm disconnect
      $iterm connect [dict get $leaves $best net]
      dict set leaves $best count [expr {[dict get $leaves $best count] + 1}]
      dict set leaves $name count [expr {[dict get $leaves $name count] - 1}]
      incr moved
      lappend lines [format "moved  %s from %s (%.1f um, across a macro) to %s (%.1f um)" \
        $register $name [expr {double($distance) / $dbu}] $best [expr {double($best_distance) / $dbu}]]
    }
  }
  dict for {name leaf} $leaves {
    if {[dict get $leaf count] == 0} {
      error "clock sides: leaf $name has no register left"
    }
  }

  # a leaf buffer of their own for the registers left across a macro
  set group_reach [$block micronsToDbu $::env(SIDE_GROUP)]
  set added 0
  foreach name [dict keys $leaves] {
    set net [dict get $leaves $name net]
    set driver [clock_sides_driver $net]
    lassign [clock_sides_xy $driver] dx dy
    set left {}
    foreach iterm [$net getITerms] {
      if {[clock_sides_register_pin $iterm]} {
        lassign [clock_sides_xy $iterm] x y
        if {[clock_sides_across $boxes $dx $dy $x $y]} {
          lappend left [list [[$iterm getInst] getName] $iterm $x $y]
        }
      }
    }
    set left [lsort -index 0 $left]
    while {[llength $left]} {
      lassign [lindex $left 0] first_name first_iterm fx fy
      set group {}
      set rest {}
      foreach entry $left {
        lassign $entry register iterm x y
        if {abs($x - $fx) + abs($y - $fy) <= $group_reach && ![clock_sides_across $boxes $fx $fy $x $y]} {
          lappend group $entry
        } else {
          lappend rest $entry
        }
      }
      set left $rest
      set sum_x 0
      set sum_y 0
      foreach entry $group {
        set sum_x [expr {$sum_x + [lindex $entry 2]}]
        set sum_y [expr {$sum_y + [lindex $entry 3]}]
      }
      set cx [expr {$sum_x / [llength $group]}]
      set cy [expr {$sum_y / [llength $group]}]
      set input NULL
      foreach iterm [[$driver getInst] getITerms] {
        if {[$iterm isInputSignal]} {
          set input [$iterm getNet]
        }
      }
      if {$input eq "NULL"} {
        error "clock sides: leaf buffer of $name has no input net"
      }
      incr added
      set buffer [odb::dbInst_create $block [[$driver getInst] getMaster] clkbuf_side_$added]
      $buffer setLocation $cx $cy
      $buffer setPlacementStatus PLACED
      set side_net [odb::dbNet_create $block clknet_side_$added]
      $side_net setSigType CLOCK
      foreach iterm [$buffer getITerms] {
        if {[$iterm isInputSignal]} {
          $iterm connect $input
        } elseif {[$iterm isOutputSignal]} {
          $iterm connect $side_net
        }
      }
      set registers {}
      foreach entry $group {
        set iterm [lindex $entry 1]
        $iterm disconnect
        $iterm connect $side_net
        lappend registers [lindex $entry 0]
      }
      lappend lines [format "buffer clkbuf_side_%d at (%.1f, %.1f) beside %s, for %s" $added \
        [expr {double($cx) / $dbu}] [expr {double($cy) / $dbu}] [[$driver getInst] getName] [join $registers {, }]]
    }
  }

  set channel [open $report w]
  puts $channel "clock sides: $moved registers moved to a leaf on their side of an SRAM, $kept left\
    across, given $added leaf buffers of their own (largest leaf fanout $largest), by\
    flow/clock_sides.tcl at the tree stage"
  foreach line $lines {
    puts $channel $line
  }
  close $channel
  puts "clock sides: $moved registers moved to a leaf on their side of an SRAM, $kept left across, $added leaf buffers added"
  return $moved
}
