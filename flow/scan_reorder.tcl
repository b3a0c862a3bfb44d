# Scan chains in clock-leaf order, after the tree.
#
# The chains were stitched by location before the tree existed, so consecutive flops
# often hung on different leaf buffers, and every such hop was a hold path with the
# skew between two leaves against it. Here each chain keeps its flops, its clock and its
# length, but is ordered again: the flops of one leaf net follow each other, the leaves
# follow a nearest-neighbour path from the chain's start, and inside a leaf the flops
# follow a nearest-neighbour path too. Only the hops between leaves remain skewed.
#
# Needs: the scan_chain and scan_index properties of flow/scan_stitch.tcl.

namespace eval scan_reorder {
  proc chain_members {block} {
    set chains {}
    foreach inst [$block getInsts] {
      set chain [odb::dbIntProperty_find $inst scan_chain]
      if {$chain eq "NULL"} {
        continue
      }
      set index [[odb::dbIntProperty_find $inst scan_index] getValue]
      dict lappend chains [$chain getValue] [list $index $inst]
    }
    set ordered {}
    foreach chain [lsort -integer [dict keys $chains]] {
      dict set ordered $chain [lmap entry [lsort -integer -index 0 [dict get $chains $chain]] { lindex $entry 1 }]
    }
    return $ordered
  }

  proc centre {inst} {
    set box [$inst getBBox]
    list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
  }

  # nearest-neighbour path over items {name x y}, from the point x0 y0
  proc nearest_path {items x0 y0} {
    set path {}
    set x $x0
    set y $y0
    while {[llength $items]} {
      set best -1
      set best_distance 0
      set position 0
      foreach item $items {
        lassign $item name ix iy
        set distance [expr {abs($ix - $x) + abs($iy - $y)}]
        if {$best < 0 || $distance < $best_distance} {
          set best $position
          set best_distance $distance
        }
        incr position
      }
      set item [lindex $items $best]
      set items [lreplace $items $best $best]
      lappend path [lindex $item 0]
      lassign $item name x y
    }
    return $path
  }

  # a net that feeds nothing goes, with a buffer that then drives nothing
  proc remove_dangling {net} {
    if {[llength [$net getBTerms]]} {
      return 0
    }
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal]} {
        return 0
      }
      set driver [$iterm getInst]
    }
    odb::dbNet_destroy $net
    set removed 0
    if {$driver ne "" && [regexp {^(BUF|HB)} [[$driver getMaster] getName]]} {
      set input [[$driver findITerm A] getNet]
      odb::dbInst_destroy $driver
      incr removed
      if {$input ne "NULL"} {
        incr removed [remove_dangling $input]
      }
    }
    return $removed
  }

  # scan_out reaches the old last flop through its port buffer and any buffers that repair
  # put on the long wire; the buffer of that path next to the old last flop takes the new
  # last flop's QN instead, and each buffer on the way must drive that path alone
  proc move_tail {block chain tail_net new_tail} {
    set port [$block findBTerm "scan_out\[$chain\]"]
    set net [$port getNet]
    if {$net eq $tail_net} {
      $port disconnect
      $port connect $new_tail
      return
    }
    while {1} {
      set driver ""
      set loads 0
      foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
          set driver [$iterm getInst]
        } elseif {[$iterm isInputSignal]} {
          incr loads
        }
      }
      if {$driver eq "" || ![regexp {^BUF} [[$driver getMaster] getName]] || $loads + [llength [$net getBTerms]] != 1} {
        error "scan_out\[$chain\] does not reach the last flop of its chain through buffers alone"
      }
      set input [$driver findITerm A]
      if {[$input getNet] eq $tail_net} {
        $input disconnect
        $input connect $new_tail
        return
      }
      set net [$input getNet]
    }
  }

  proc reorder {} {
    set block [ord::get_db_block]
    set hops_before 0
    set hops_after 0
    set removed 0
    set total 0
    set report [open $::build/reports/scan_reorder.txt w]
    dict for {chain members} [chain_members $block] {
      # leaf nets of the chain, and the hops that crossed leaves before
      set leaves {}
      set previous ""
      foreach inst $members {
        set leaf [[$inst findITerm CLK] getNet]
        dict lappend leaves [$leaf getName] $inst
        if {$previous ne "" && $previous ne $leaf} {
          incr hops_before
        }
        set previous $leaf
      }
      # the chain's start and end stay where they were
      set first [lindex $members 0]
      set last [lindex $members end]
      set head_net [[$first findITerm SI] getNet]
      set tail_net [[$last findITerm QN] getNet]
      lassign [centre $first] x0 y0
      # leaves by their centroids, then flops inside each leaf
      set items {}
      dict for {leaf insts} $leaves {
        set sx 0
        set sy 0
        foreach inst $insts {
          lassign [centre $inst] x y
          incr sx $x
          incr sy $y
        }
        lappend items [list $leaf [expr {$sx / [llength $insts]}] [expr {$sy / [llength $insts]}]]
      }
      set order {}
      set x $x0
      set y $y0
      foreach leaf [nearest_path $items $x0 $y0] {
        set flops [lmap inst [dict get $leaves $leaf] { concat [list $inst] [centre $inst] }]
        set path [nearest_path $flops $x $y]
        lassign [centre [lindex $path end]] x y
        lappend order {*}$path
      }
      # rewire: the first SI keeps the chain's input net, each next SI takes the QN net of
      # the flop before it, and whatever fed scan_out moves to the new last flop's QN
      set old_nets {}
      foreach inst $order {
        lappend old_nets [[$inst findITerm SI] getNet]
        [$inst findITerm SI] disconnect
      }
      [[lindex $order 0] findITerm SI] connect $head_net
      for {set index 1} {$index < [llength $order]} {incr index} {
        set qn_net [[[lindex $order [expr {$index - 1}]] findITerm QN] getNet]
        [[lindex $order $index] findITerm SI] connect $qn_net
      }
      set new_tail [[[lindex $order end] findITerm QN] getNet]
      if {$new_tail ne $tail_net} {
        move_tail $block $chain $tail_net $new_tail
      }
      foreach net [lsort -unique $old_nets] {
        if {$net ne "NULL" && $net ne $head_net} {
          incr removed [remove_dangling $net]
        }
      }
      # the new order's leaf crossings and its properties
      set previous ""
      set index 0
      foreach inst $order {
        set leaf [[$inst findITerm CLK] getNet]
        if {$previous ne "" && $previous ne $leaf} {
          incr hops_after
        }
        set previous $leaf
        [odb::dbIntProperty_find $inst scan_index] setValue $index
        incr index
      }
      incr total [llength $order]
      puts $report [format "chain %d: %d flops on %d leaf nets" $chain [llength $order] [dict size $leaves]]
    }
    puts $report [format "scan reorder: %d flops, hops between leaf nets %d before, %d after; %d buffers removed" \
      $total $hops_before $hops_after $removed]
    close $report
    puts [format "scan reorder: %d flops, hops between leaf nets %d before, %d after; %d buffers removed" \
      $total $hops_before $hops_after $removed]
  }
}
