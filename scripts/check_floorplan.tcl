source flow/platform.tcl

set build $::env(BUILD_DIR)
set database $build/4_place.odb
if {[info exists ::env(CHECK_DB)]} {
  set database $::env(CHECK_DB)
}
suppress_message STA 1212
foreach lib [concat [cell_libraries SS] $sram_libs] {
  read_liberty $lib
}
read_db $database
read_sdc constraints/func.sdc

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set die [$block getDieArea]
set passed 0
set failed 0

proc verdict {name problems} {
  if {[llength $problems]} {
    puts "FAIL $name"
    foreach problem [lrange $problems 0 9] {
      puts "  $problem"
    }
    if {[llength $problems] > 10} {
      puts "  ... [llength $problems] problems in all"
    }
    incr ::failed
  } else {
    puts "PASS $name"
    incr ::passed
  }
}

proc um {value} {
  return [expr {double($value) / $::dbu}]
}

proc corners {box} {
  return [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}

proc overlaps {a b} {
  lassign $a ax0 ay0 ax1 ay1
  lassign $b bx0 by0 bx1 by1
  return [expr {$ax0 < $bx1 && $bx0 < $ax1 && $ay0 < $by1 && $by0 < $ay1}]
}

proc find_macros {master_name path_pattern} {
  set found {}
  foreach inst [$::block getInsts] {
    if {[[$inst getMaster] getName] eq $master_name && [string match $path_pattern [$inst getName]]} {
      lappend found $inst
    }
  }
  return [lsort -dictionary -command {apply {{a b} { string compare -nocase [$a getName] [$b getName] }}} $found]
}

# mean x of a macro's signal pins, as a fraction of its width from the west edge
proc pin_side {inst} {
  set box [$inst getBBox]
  set sum 0.0
  set count 0
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] ni {POWER GROUND}} {
      set pin [$iterm getBBox]
      set sum [expr {$sum + ([$pin xMin] + [$pin xMax]) / 2.0}]
      incr count
    }
  }
  return [expr {($sum / $count - [$box xMin]) / ([$box xMax] - [$box xMin])}]
}

# utilization and outline
set problems {}
set stat [open $build/reports/synth_cells.txt]
set found [regexp {Chip area for top module '[^']*': ([0-9.]+)} [read $stat] -> synth_area]
close $stat
if {!$found} {
  lappend problems "no cell area in $build/reports/synth_cells.txt"
  set synth_area 0
}
set macro_area 0.0
set placed_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  }
  set placed_area [expr {$placed_area + $area}]
}
set core_width [um [expr {[$core xMax] - [$core xMin]}]]
set core_height [um [expr {[$core yMax] - [$core yMin]}]]
set core_area [expr {$core_width * $core_height}]
set start [expr {($synth_area + $macro_area) / $core_area}]
puts [format "core %.3f x %.3f um, utilization %.3f at the floorplan, %.3f placed" \
  $core_width $core_height $start [expr {$placed_area / $core_area}]]
# the outline is frozen: the core as set, and the die within the specification's area
if {abs($core_width - $::env(CORE_WIDTH)) > 0.01 || abs($core_height - $::env(CORE_HEIGHT)) > 0.01} {
  lappend problems [format "core %.3f x %.3f um, frozen outline %.2f x %.2f" $core_width $core_height $::env(CORE_WIDTH) $::env(CORE_HEIGHT)]
}
set die_area [expr {[um [expr {[$die xMax] - [$die xMin]}]] * [um [expr {[$die yMax] - [$die yMin]}]]}]
puts [format "die %.1f um2, at most %s" $die_area $::env(DIE_AREA_MAX)]
if {$die_area > $::env(DIE_AREA_MAX)} {
  lappend problems [format "die area %.1f um2 over %s" $die_area $::env(DIE_AREA_MAX)]
}
verdict utilization $problems

# macros: positions, orientations and pin edges
set problems {}
set tolerance [expr {round(0.05 * $dbu)}]
set banks [find_macros fakeram_256x128 *window_bank*.u_ram]
set vector_memories [find_macros fakeram_256x64 *vector_memory*.u_ram]
set history [find_macros fakeram7_64x256 *cadence_history*.u_ram]
if {[llength $banks] != 6 || [llength $vector_memories] != 2 || [llength $history] != 1} {
  lappend problems "found [llength $banks] window banks, [llength $vector_memories] vector memories, [llength $history] cadence histories"
} else {
  foreach inst $banks index {0 1 2 3 4 5} {
    set box [$inst getBBox]
    set expected [expr {$index % 2 ? "R0" : "MY"}]
    if {[$inst getOrient] ne $expected} {
      lappend problems "[$inst getName] is [$inst getOrient], planned $expected"
    }
    if {abs([$core yMax] - [$box yMax]) > $tolerance} {
      lappend problems "[$inst getName] is not flush with the north edge"
    }
    set side [pin_side $inst]
    if {($index % 2 == 0 && $side < 0.9) || ($index % 2 == 1 && $side > 0.1)} {
      lappend problems "[$inst getName] pins do not face its pair's channel"
    }
    if {$index % 2} {
      set channel [um [expr {[$box xMin] - [[[lindex $banks [expr {$index - 1}]] getBBox] xMax]}]]
      if {abs($channel - $::env(BANK_CHANNEL)) > 0.5} {
        lappend problems [format "channel of %.2f um beside [$inst getName], planned %s" $channel $::env(BANK_CHANNEL)]
      }
    }
  }
  foreach inst $vector_memories expected {MY R0} facing {east west} {
    if {[$inst getOrient] ne $expected} {
      lappend problems "[$inst getName] is [$inst getOrient], planned $expected"
    }
    set side [pin_side $inst]
    if {($facing eq "east" && $side < 0.9) || ($facing eq "west" && $side > 0.1)} {
      lappend problems "[$inst getName] pins do not face the channel between the vector memories"
    }
    if {abs([[$inst getBBox] yMin] - [$core yMin]) > $tolerance} {
      lappend problems "[$inst getName] is not on the south edge"
    }
  }
  if {abs([[[lindex $vector_memories 0] getBBox] xMin] - [$core xMin]) > $tolerance} {
    lappend problems "[[lindex $vector_memories 0] getName] is not at the south-west corner"
  }
  set inst [lindex $history 0]
  set box [$inst getBBox]
  if {[$inst getOrient] ne "R0"} {
    lappend problems "[$inst getName] is [$inst getOrient], planned R0"
  }
  if {[pin_side $inst] > 0.1} {
    lappend problems "[$inst getName] pins do not face the centre"
  }
  if {abs([$box xMax] - [$core xMax]) > $tolerance || abs([$box yMin] - [$core yMin]) > $tolerance} {
    lappend problems "[$inst getName] is not at the south-east corner"
  }
}
verdict macros $problems

# pass-through stages in their columns beside the banks
set problems {}
set west_edge [[[lindex $banks 0] getBBox] xMin]
set east_edge [[[lindex $banks end] getBBox] xMax]
set bank_bottom [[[lindex $banks 0] getBBox] yMin]
foreach {pattern side} [list $::env(PASS_STAGE_WEST) west $::env(PASS_STAGE_EAST) east] {
  set count 0
  foreach inst [$block getInsts] {
    if {![string match $pattern [$inst getName]]} {
      continue
    }
    incr count
    set box [$inst getBBox]
    if {($side eq "west" && [$box xMax] > $west_edge) || ($side eq "east" && [$box xMin] < $east_edge)
        || [$box yMin] < $bank_bottom} {
      lappend problems "[$inst getName] lies outside the $side column"
    }
  }
  if {!$count} {
    lappend problems "no cell matches $pattern"
  }
}
verdict pass_through $problems

# keep-outs: no row and no standard cell within the halo of a macro
set problems {}
set halo [expr {round($::env(MACRO_HALO) * $dbu) - 1}]
set keepouts {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    lappend keepouts [list [$inst getName] [list [expr {[$box xMin] - $halo}] [expr {[$box yMin] - $halo}] \
      [expr {[$box xMax] + $halo}] [expr {[$box yMax] + $halo}]]]
  }
}
foreach row [$block getRows] {
  foreach keepout $keepouts {
    if {[overlaps [corners [$row getBBox]] [lindex $keepout 1]]} {
      lappend problems "row [$row getName] enters the keep-out of [lindex $keepout 0]"
    }
  }
}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock] || ![$inst isPlaced]} {
    continue
  }
  foreach keepout $keepouts {
    if {[overlaps [corners [$inst getBBox]] [lindex $keepout 1]]} {
      lappend problems "[$inst getName] lies in the keep-out of [lindex $keepout 0]"
    }
  }
}
if {![llength $keepouts]} {
  lappend problems "no macros"
}
verdict keepouts $problems

# pins: edge by interface, fetch over the middle channel, clocks and resets near the centre;
# layers: signals no higher than the top signal layer, supplies on the top supply layer
set problems {}
set layer_problems {}
set sides {
  pass_in_* west pass_out_* east fetch_* north vector_* south axil_* south scan_* south
  core_clk south cfg_clk south core_rst_n south cfg_rst_n south
}
set top_signal [[[ord::get_db_tech] findLayer $::env(TOP_SIGNAL_LAYER)] getRoutingLevel]
set centre [expr {([$core xMin] + [$core xMax]) / 2.0}]
set middle_west [[[lindex $banks 2] getBBox] xMax]
set middle_east [[[lindex $banks 3] getBBox] xMin]
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  set supply [expr {[$bterm getSigType] in {POWER GROUND}}]
  set expected ""
  foreach {pattern side} $sides {
    if {[string match $pattern $name]} {
      set expected $side
      break
    }
  }
  if {!$supply && $expected eq ""} {
    lappend problems "$name belongs to no interface"
  }
  if {![llength [$bterm getBPins]]} {
    lappend problems "$name has no pin"
  }
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      set layer [$box getTechLayer]
      if {$supply} {
        if {[$layer getName] ne $::env(TOP_SUPPLY_LAYER)} {
          lappend layer_problems "supply pin $name on [$layer getName]"
        }
        continue
      }
      if {[$layer getRoutingLevel] > $top_signal} {
        lappend layer_problems "$name on [$layer getName], above $::env(TOP_SIGNAL_LAYER)"
      }
      set x [expr {([$box xMin] + [$box xMax]) / 2.0}]
      if {[$box xMin] == [$die xMin]} {
        set side west
      } elseif {[$box xMax] == [$die xMax]} {
        set side east
      } elseif {[$box yMax] == [$die yMax]} {
        set side north
      } elseif {[$box yMin] == [$die yMin]} {
        set side south
      } else {
        set side inside
      }
      if {$side ne $expected} {
        lappend problems "$name on the $side edge, planned $expected"
      }
      if {[string match fetch_* $name] && ($x < $middle_west - 5 * $dbu || $x > $middle_east + 5 * $dbu)} {
        lappend problems [format "%s at x = %.2f um, away from the middle channel" $name [um $x]]
      }
      if {[regexp {_(clk|rst_n)$} $name] && abs($x - $centre) > 10 * $dbu} {
        lappend problems [format "%s at x = %.2f um, away from the centre" $name [um $x]]
      }
    }
  }
}
verdict pins $problems

if {[$block getMaxRoutingLayer] != $top_signal} {
  lappend layer_problems "signal routing set up to level [$block getMaxRoutingLayer], planned $::env(TOP_SIGNAL_LAYER)"
}
foreach net [$block getNets] {
  if {[$net getSigType] ni {POWER GROUND}} {
    continue
  }
  set pinned 0
  foreach bterm [$net getBTerms] {
    incr pinned [llength [$bterm getBPins]]
  }
  if {!$pinned} {
    lappend layer_problems "supply [$net getName] has no block pin"
  }
}
verdict layers $layer_problems

# scan chains, traced through buffers and inverters from each scan_in to its scan_out
set problems {}
set clock_of {}
foreach clock [all_clocks] {
  foreach cell [all_registers -clock $clock -cells] {
    dict lappend clock_of [[sta::sta_to_db_inst $cell] getName] [get_name $clock]
  }
}
proc excluded {name} {
  foreach pattern $::env(SCAN_EXCLUDE) {
    if {[string match $pattern $name]} {
      return 1
    }
  }
  return 0
}
proc scan_stops {net} {
  set stops {}
  set queue [list $net]
  set visited {}
  while {[llength $queue]} {
    set queue [lassign $queue net]
    if {[dict exists $visited [$net getName]]} {
      continue
    }
    dict set visited [$net getName] 1
    foreach bterm [$net getBTerms] {
      if {[string match scan_out* [$bterm getName]]} {
        lappend stops [$bterm getName]
      }
    }
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      if {[[$iterm getMTerm] getName] eq "SI"} {
        lappend stops $inst
      } elseif {[regexp {^(BUF|INV|HB)} [[$inst getMaster] getName]]} {
        foreach output [$inst getITerms] {
          if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
            lappend queue [$output getNet]
          }
        }
      }
    }
  }
  return $stops
}
set scan_flops 0
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[string match $::env(SCAN_CELL)_* $master]} {
    incr scan_flops
    if {[excluded [$inst getName]]} {
      lappend problems "[$inst getName] is a synchronizer flop and must stay out of scan"
    }
  } elseif {[$inst isCore] && [string match DFF* $master] && ![excluded [$inst getName]]} {
    lappend problems "[$inst getName] ($master) is not a scan flop"
  }
}
set lengths {}
set chained 0
for {set chain 0} {$chain < $::env(SCAN_CHAINS)} {incr chain} {
  set bterm [$block findBTerm "scan_in\[$chain\]"]
  if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} {
    lappend problems "scan_in\[$chain\] missing"
    continue
  }
  set net [$bterm getNet]
  set clocks {}
  set length 0
  set last ""
  while 1 {
    set stops [scan_stops $net]
    if {[llength $stops] != 1} {
      lappend problems "chain $chain breaks after $length flops: [llength $stops] next stops"
      break
    }
    set stop [lindex $stops 0]
    if {[string match scan_out* $stop]} {
      if {$stop ne "scan_out\[$chain\]"} {
        lappend problems "chain $chain ends on $stop"
      }
      break
    }
    incr length
    set last [$stop getName]
    if {[excluded $last]} {
      lappend problems "chain $chain passes through synchronizer flop $last"
    }
    foreach clock [expr {[dict exists $clock_of $last] ? [dict get $clock_of $last] : "none"}] {
      dict set clocks $clock 1
    }
    if {$length > $scan_flops} {
      lappend problems "chain $chain loops"
      break
    }
    set net [[$stop findITerm QN] getNet]
  }
  if {[dict size $clocks] != 1} {
    lappend problems "chain $chain has clocks [dict keys $clocks]"
  }
  dict lappend lengths [lindex [dict keys $clocks] 0] $length
  incr chained $length
  puts "chain $chain: $length flops on [dict keys $clocks], last $last"
}
if {$chained != $scan_flops} {
  lappend problems "$chained flops in chains, $scan_flops scan flops in the design"
}
set longest 0
dict for {clock group} $lengths {
  set group [lsort -integer $group]
  if {[lindex $group end] - [lindex $group 0] > 1} {
    lappend problems "chains on $clock range from [lindex $group 0] to [lindex $group end] flops"
  }
  set longest [expr {max($longest, [lindex $group end])}]
}
set even [expr {int(ceil(double($scan_flops) / $::env(SCAN_CHAINS)))}]
if {$longest > 1.1 * $even} {
  lappend problems "longest chain $longest flops, an even split gives $even"
}
verdict scan $problems

puts "$passed passed, $failed failed"
exit [expr {$failed ? 1 : 0}]
