set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# scan flops by clock; a flop that two clocks reach would put both in one chain
set flops_by_clock {}
set seen {}
foreach clock {core_clk cfg_clk} {
  set flops {}
  foreach cell [all_registers -clock $clock -cells] {
    set inst [sta::sta_to_db_inst $cell]
    if {![string match $::env(SCAN_CELL)_* [[$inst getMaster] getName]]} {
      continue
    }
    if {[dict exists $seen [$inst getName]]} {
      error "[$inst getName] is clocked by two clocks"
    }
    dict set seen [$inst getName] $clock
    lappend flops $inst
  }
  dict set flops_by_clock $clock $flops
}
set total [dict size $seen]
foreach inst [$block getInsts] {
  if {[string match $::env(SCAN_CELL)_* [[$inst getMaster] getName]] && ![dict exists $seen [$inst getName]]} {
    error "scan flop [$inst getName] has no clock"
  }
}

# chains per clock in proportion to its flops, at least one each
set cfg_count [llength [dict get $flops_by_clock cfg_clk]]
set cfg_chains [expr {max(1, round(double($::env(SCAN_CHAINS)) * $cfg_count / $total))}]
set chains_by_clock [dict create core_clk [expr {$::env(SCAN_CHAINS) - $cfg_chains}] cfg_clk $cfg_chains]

# order each clock's flops along a serpentine over horizontal bands, then cut it into
# chains of equal length so that every chain covers one compact stretch of the die
proc serpentine {flops band} {
  global dbu
  set keyed {}
  foreach inst $flops {
    lassign [$inst getLocation] x y
    set row [expr {int($y / ($band * $dbu))}]
    set along [expr {$row % 2 ? -$x : $x}]
    lappend keyed [list $row $along $inst]
  }
  return [lmap entry [lsort -integer -index 0 [lsort -integer -index 1 $keyed]] { lindex $entry 2 }]
}

proc move_port {port_name net} {
  set bterm [[ord::get_db_block] findBTerm $port_name]
  set old_net [$bterm getNet]
  $bterm disconnect
  $bterm connect $net
  remove_dangling $old_net
}

# drop a net that drives nothing, with the tie or buffer cells that fed only it
proc remove_dangling {net} {
  if {[llength [$net getBTerms]]} {
    return
  }
  set driver ""
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      return
    }
    set driver [$iterm getInst]
  }
  odb::dbNet_destroy $net
  if {$driver eq ""} {
    return
  }
  set inputs {}
  foreach iterm [$driver getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
      return
    }
    if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
      lappend inputs [$iterm getNet]
    }
  }
  odb::dbInst_destroy $driver
  foreach input $inputs {
    remove_dangling $input
  }
}

set chain 0
set report [open $build/reports/scan_chains.txt w]
foreach clock {core_clk cfg_clk} {
  set ordered [serpentine [dict get $flops_by_clock $clock] $::env(SCAN_BAND)]
  set count [dict get $chains_by_clock $clock]
  for {set part 0} {$part < $count} {incr part} {
    set first [expr {$part * [llength $ordered] / $count}]
    set last [expr {($part + 1) * [llength $ordered] / $count - 1}]
    set members [lrange $ordered $first $last]
    set scan_in [[$block findBTerm "scan_in\[$chain\]"] getNet]
    [[lindex $members 0] findITerm SI] connect $scan_in
    for {set index 1} {$index < [llength $members]} {incr index} {
      set previous [[lindex $members [expr {$index - 1}]] findITerm QN]
      [[lindex $members $index] findITerm SI] connect [$previous getNet]
    }
    move_port "scan_out\[$chain\]" [[[lindex $members end] findITerm QN] getNet]
    # each flop keeps its chain and place as properties, for the reorder after the tree
    set index 0
    foreach inst $members {
      odb::dbIntProperty_create $inst scan_chain $chain
      odb::dbIntProperty_create $inst scan_index $index
      incr index
    }
    puts $report "chain $chain clock $clock length [llength $members] first [[lindex $members 0] getName] last [[lindex $members end] getName]"
    incr chain
  }
}
close $report
puts "scan: $total flops in $chain chains ([dict get $chains_by_clock core_clk] on core_clk, $cfg_chains on cfg_clk)"
