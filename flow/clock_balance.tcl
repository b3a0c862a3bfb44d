source flow/clock_report.tcl

set balance_buffer BUFx4_ASAP7_75t_$primary_vt

# SRAM clocks: a buffer of its own in front of each clock pin, because the pin's load on the
# gate's output slowed the whole subtree; then a chain of delay buffers brings each SRAM
# within the bounds of its lead on the registers that drive and take its pins
proc delay_sram_clock {name count {cell ""}} {
  if {$cell eq ""} {
    set cell $::balance_buffer
  }
  for {set index 0} {$index < $count} {incr index} {
    set net [[[[ord::get_db_block] findInst $name] findITerm clk] getNet]
    insert_buffer -net [$net getName] -load_pins [get_pins $name/clk] -buffer_cell $cell \
      -buffer_name [string map {. _ [ _ ] _} $name]_clock_[incr ::sram_buffers]
  }
}

# the buffer of its own is the tree's strongest: a BUFx4 took about 80 ps at SS to drive
# a window bank's clock pin at the end of its wire, which came off the bank's lead
set sram_buffers 0
foreach name [lsort [dict keys $sram_clocks]] {
  delay_sram_clock $name 1 [lindex $clock_buffers 0]
}
estimate_parasitics -placement

# clock gates: the kit's ICGx1 of the RTL drives the wire to its subtree's root with a slow
# edge, which made the large field subtrees lag the rest of core_clk by over 100 ps; a gate
# that lags by more than the tolerance is upsized, one drive step a round
set core_mean [mean [clock_arrivals core_clk]]
foreach size $::env(GATE_SIZES) {
  set resized 0
  foreach gate [get_cells -filter "ref_name =~ ICG*" *] {
    set times [gate_arrivals $gate]
    if {![llength $times]} {
      continue
    }
    set lag [expr {[mean $times] - $core_mean}]
    if {$lag > $::env(GATE_LAG_MAX)} {
      puts [format "clock gate: %s lags by %.1f ps, now ICG%s" [get_full_name $gate] $lag $size]
      replace_cell $gate ICG${size}_ASAP7_75t_$primary_vt
      incr resized
    }
  }
  if {!$resized} {
    break
  }
  estimate_parasitics -placement
  set core_mean [mean [clock_arrivals core_clk]]
}

# core_clk leaves: the tree builder balanced the gated subtrees against the free-running
# trunk only coarsely (leaf means spread from 430 to 500 ps at SS, two groups 50 ps apart),
# and every register pair across that spread paid it in hold repair. A leaf net whose
# registers' mean arrival lies more than half a step under the target gets delay buffers
# of the tree's own kind at its driver's input, so the added delay tracks the tree over
# corners; where every leaf under a clock gate is early, the buffers go in front of the
# gate instead, once. The target is the LEAF_TARGET_SHARE quantile of the leaf means,
# so that the few late leaves are not chased.
proc leaf_means {} {
  set leaves {}
  foreach pin [all_registers -clock_pins -clock core_clk] {
    if {![regexp {^(SDF|DFF)} [get_property [get_cells -of_objects $pin] ref_name]]} {
      continue
    }
    dict lappend leaves [[sta::sta_to_db_pin $pin] getNet] [get_property $pin arrival_max_rise]
  }
  set means {}
  dict for {net times} $leaves {
    dict set means $net [list [mean $times] [llength $times]]
  }
  return $means
}

proc net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
  return ""
}

# the clock input pin of a leaf driver (a clock buffer or a clock gate)
proc driver_input {inst} {
  set master [[$inst getMaster] getName]
  if {[string match ICG* $master]} {
    return [$inst findITerm CLK]
  }
  return [$inst findITerm A]
}

proc delay_clock_pin {iterm count tag} {
  set inst [$iterm getInst]
  set pin_name [$inst getName]/[[$iterm getMTerm] getName]
  for {set index 0} {$index < $count} {incr index} {
    set net [$iterm getNet]
    insert_buffer -net [$net getName] -load_pins [get_pins $pin_name] -buffer_cell $::balance_buffer \
      -buffer_name ${tag}_[incr ::leaf_buffers]
  }
}

proc leaf_target {share} {
  set sorted [lsort -real [lmap {net entry} [leaf_means] { lindex $entry 0 }]]
  return [lindex $sorted [expr {int($share * ([llength $sorted] - 1))}]]
}

proc steps {value rounding} {
  expr {$rounding eq "floor" ? int(floor($value)) : int(round($value))}
}

# a buffer in front of a gate delays its subtree by about twice what one in front of a leaf
# buffer does, because it also slows the gate's input edge; the first round rounds down
# with both steps so that no leaf overshoots, and later rounds add leaf buffers alone,
# rounded to the nearest step
proc balance_leaves {target gate_step leaf_step rounding with_gates} {
  set means [leaf_means]
  set by_gate {}
  dict for {net entry} $means {
    set driver [net_driver $net]
    set gate ""
    set walk $driver
    for {set depth 0} {$depth < 8 && $walk ne ""} {incr depth} {
      if {[string match ICG* [[$walk getMaster] getName]]} {
        set gate [$walk getName]
        break
      }
      set input [[driver_input $walk] getNet]
      set walk ""
      foreach iterm [$input getITerms] {
        if {[$iterm isOutputSignal]} {
          set walk [$iterm getInst]
        }
      }
    }
    dict lappend by_gate $gate [list $net [lindex $entry 0] $driver]
  }
  set gate_delay {}

  # whole gated subtrees first, except where an SRAM hangs on the gate, which must keep
  # its lead on the registers
  set sram_gates {}
  foreach name [sram_gate_names] {
    dict set sram_gates $name 1
  }
  if {$with_gates} {
    dict for {gate leaves} $by_gate {
      if {$gate eq "" || [dict exists $sram_gates $gate]} {
        continue
      }
      set latest [tcl::mathfunc::max {*}[lmap leaf $leaves { lindex $leaf 1 }]]
      set count [steps [expr {($target - $latest) / $gate_step}] floor]
      if {$count > 0} {
        delay_clock_pin [[[ord::get_db_block] findInst $gate] findITerm CLK] $count clock_gate_delay
        dict set gate_delay $gate [expr {$count * $gate_step}]
      }
    }
  }

  # then single leaves, by what is still missing
  dict for {gate leaves} $by_gate {
    set already [expr {[dict exists $gate_delay $gate] ? [dict get $gate_delay $gate] : 0}]
    foreach leaf $leaves {
      lassign $leaf net mean driver
      set count [steps [expr {($target - $mean - $already) / $leaf_step}] $rounding]
      if {$count > 0 && $driver ne ""} {
        delay_clock_pin [driver_input $driver] $count clock_leaf_delay
      }
    }
  }
}

# the gates that clock SRAMs
proc sram_gate_names {} {
  set names {}
  foreach name [dict keys $::sram_clocks] {
    set walk [net_driver [[[[ord::get_db_block] findInst $name] findITerm clk] getNet]]
    while {$walk ne "" && ![string match ICG* [[$walk getMaster] getName]]} {
      set walk [net_driver [[driver_input $walk] getNet]]
    }
    if {$walk ne ""} {
      dict set names [$walk getName] 1
    }
  }
  return [dict keys $names]
}

# The tree builder balanced the field gates' subtrees by delay buffers in front of a gate
# (two in front of field gate 2, about 45 ps at SS), which delay the window banks on that
# gate as much as its registers and left banks 4 and 5 leading their registers by 20 ps at
# FF against the 40 ps of doc/plan.rst. An SRAM's gate that hangs behind the builder's delay
# buffers is taken to the net ahead of them (the buffers stay for their other loads), so
# the gate and its SRAMs come earlier; the leaf balance below then delays the gate's
# registers back to the target, leaf by leaf, and the SRAMs keep the lead. The gate skips
# at most GATE_BYPASS_MAX buffers: after one skipped a chain of eleven, the leaf balance
# hung up to ten buffers on each of its leaves, each about 23 ps at SS against the 18 ps
# that it counts, and the gate's registers ended some 55 ps behind the rest of core_clk.
proc bypass_gate_delay_buffers {} {
  set block [ord::get_db_block]
  set moved 0
  foreach name [sram_gate_names] {
    set clock_pin [[$block findInst $name] findITerm CLK]
    set net [$clock_pin getNet]
    set chain {}
    while {1} {
      set driver [net_driver $net]
      if {$driver eq "" || ![string match delaybuf_* [$driver getName]]} {
        break
      }
      lappend chain $driver
      set net [[$driver findITerm A] getNet]
    }
    set chain [lrange $chain 0 [expr {$::env(GATE_BYPASS_MAX) - 1}]]
    set skipped [llength $chain]
    if {!$skipped} {
      continue
    }
    set net [[[lindex $chain end] findITerm A] getNet]
    $clock_pin disconnect
    $clock_pin connect $net
    # a delay buffer left without loads goes, from the gate's end of the chain
    foreach buffer $chain {
      set output [[$buffer findITerm Y] getNet]
      if {[llength [$output getITerms]] > 1} {
        break
      }
      odb::dbInst_destroy $buffer
      odb::dbNet_destroy $output
    }
    puts "clock gate: $name skips $skipped delay buffers, now on [$net getName]"
    incr moved
  }
  return $moved
}
if {[bypass_gate_delay_buffers]} {
  estimate_parasitics -placement
}

set leaf_buffers 0
set leaf_target [leaf_target $::env(LEAF_TARGET_SHARE)]
balance_leaves $leaf_target $::env(GATE_DELAY_STEP) $::env(LEAF_DELAY_STEP) floor 1
estimate_parasitics -placement
puts [format "leaf balance: target %.1f ps, %d delay buffers" $leaf_target $leaf_buffers]
foreach round {1 2} {
  set before $leaf_buffers
  balance_leaves $leaf_target $::env(GATE_DELAY_STEP) $::env(LEAF_DELAY_STEP) round 0
  estimate_parasitics -placement
  puts [format "leaf balance: round %d, %d more delay buffers" $round [expr {$leaf_buffers - $before}]]
}

# SRAM leads, once the registers around them have their final arrivals. A buffer's delay
# depends on what drives it and what it drives: on the placed closure database the first
# BUFx4 of a chain, which takes the clock pin over from the SRAM's own BUFx12f, added 48 ps
# at SS and each one after it 25.5 ps. So the first round adds one buffer to each SRAM over
# the limit, and each later round sizes the chain from the step that SRAM's last round
# measured, rounded down, so that a chain stops short of the target rather than past it.
set sram_step [dict create]
for {set round 0} {$round < 4} {incr round} {
  set added [dict create]
  foreach name [lsort [dict keys $sram_clocks]] {
    lassign [sram_lead $name] lead count macro
    puts [format "sram lead: %s %.1f ps ahead of %d registers (clock pin %.1f ps)" $name $lead $count $macro]
    if {$lead <= $::env(SRAM_LEAD_MAX)} {
      continue
    }
    if {[dict exists $sram_step $name]} {
      set extra [expr {max(1, int(floor(($lead - $::env(SRAM_LEAD_TARGET)) / [dict get $sram_step $name])))}]
    } else {
      set extra 1
    }
    delay_sram_clock $name $extra
    dict set added $name [list $lead $extra]
  }
  if {![dict size $added]} {
    break
  }
  estimate_parasitics -placement
  dict for {name record} $added {
    lassign $record before extra
    set after [lindex [sram_lead $name] 0]
    set step [expr {max($::env(SRAM_DELAY_STEP_MIN), ($before - $after) / $extra)}]
    dict set sram_step $name $step
    puts [format "sram lead: %s %d more delay buffers, %.1f ps a buffer" $name $extra $step]
  }
}

set core_mean [mean [clock_arrivals core_clk]]

# cfg_clk: a chain of delay buffers at its root, sized from the delay of the first one,
# until its registers' mean arrival comes within one step of core_clk's
proc cfg_clk_mean {} {
  mean [clock_arrivals cfg_clk]
}

proc delay_cfg_clk {count} {
  for {set index 0} {$index < $count} {incr index} {
    set root [[[ord::get_db_block] findBTerm cfg_clk] getNet]
    insert_buffer -net [$root getName] -buffer_cell $::balance_buffer \
      -buffer_name cfg_clk_delay_[incr ::cfg_clk_delays]
  }
  estimate_parasitics -placement
}

set cfg_clk_delays 0
set cfg_mean [cfg_clk_mean]
set step 20.0
for {set round 0} {$round < 4} {incr round} {
  puts [format "clock balance: core_clk %.1f ps, cfg_clk %.1f ps, %.1f ps a buffer" $core_mean $cfg_mean $step]
  set count [expr {int(0.8 * ($core_mean - $cfg_mean) / $step)}]
  if {$core_mean - $cfg_mean < $::env(CLOCK_BALANCE_STEP) || $count < 1} {
    break
  }
  delay_cfg_clk $count
  set previous $cfg_mean
  set cfg_mean [cfg_clk_mean]
  set step [expr {max(5.0, ($cfg_mean - $previous) / $count)}]
}
