# late arrivals of the rising clock edge, worst corner (ps)
proc clock_arrivals {clock} {
  lmap pin [all_registers -clock_pins -clock $clock] { get_property $pin arrival_max_rise }
}

proc mean {values} {
  expr {[tcl::mathop::+ {*}$values] / double([llength $values])}
}

set balance_buffer BUFx4_ASAP7_75t_$primary_vt

# SRAM lead on the registers that drive and take its pins
proc sram_lead {inst_name} {
  set registers {}
  set inputs [get_pins -filter "direction == input" $inst_name/*]
  set outputs [get_pins -filter "direction == output" $inst_name/*]
  foreach cell [concat [get_fanin -to $inputs -startpoints_only -only_cells] \
                  [get_fanout -from $outputs -endpoints_only -only_cells]] {
    if {[regexp {^(SDF|DFF)} [get_property $cell ref_name]]} {
      lappend registers [get_property [get_pins [get_full_name $cell]/CLK] arrival_max_rise]
    }
  }
  set macro [get_property [get_pins $inst_name/clk] arrival_max_rise]
  if {![llength $registers]} {
    return [list 0.0 0 $macro]
  }
  return [list [expr {[mean $registers] - $macro}] [llength $registers] $macro]
}

# SRAM clocks: a buffer of its own in front of each clock pin, because the pin's load on the
# gate's output slowed the whole subtree; then a chain of delay buffers brings each SRAM
# within the bounds of its lead on the registers that drive and take its pins
proc delay_sram_clock {name count} {
  for {set index 0} {$index < $count} {incr index} {
    set net [[[[ord::get_db_block] findInst $name] findITerm clk] getNet]
    insert_buffer -net [$net getName] -load_pins [get_pins $name/clk] -buffer_cell $::balance_buffer \
      -buffer_name [string map {. _ [ _ ] _} $name]_clock_[incr ::sram_buffers]
  }
}

set sram_buffers 0
foreach name [lsort [dict keys $sram_clocks]] {
  delay_sram_clock $name 1
}
estimate_parasitics -placement
for {set round 0} {$round < 2} {incr round} {
  set changed 0
  foreach name [lsort [dict keys $sram_clocks]] {
    lassign [sram_lead $name] lead count macro
    puts [format "sram lead: %s %.1f ps ahead of %d registers (clock pin %.1f ps)" $name $lead $count $macro]
    set extra [expr {int(round(($lead - $::env(SRAM_LEAD_TARGET)) / $::env(SRAM_DELAY_STEP)))}]
    if {$lead > $::env(SRAM_LEAD_MAX) && $extra > 0} {
      delay_sram_clock $name $extra
      set changed 1
    }
  }
  if {!$changed} {
    break
  }
  estimate_parasitics -placement
}

# cfg_clk: a chain of delay buffers at its root, sized from the delay of the first one,
# until its registers' mean arrival, less the late source latency of the SDC, comes
# within one step of core_clk's
proc cfg_clk_mean {} {
  expr {[mean [clock_arrivals cfg_clk]] - $::cfg_clk_late}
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
set core_mean [mean [clock_arrivals core_clk]]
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

proc report_clock_latencies {file} {
  set out [open $file w]
  foreach clock {core_clk cfg_clk} {
    set times [clock_arrivals $clock]
    puts $out [format "%s: %d registers, late arrival mean %.1f min %.1f max %.1f ps" $clock [llength $times] \
      [mean $times] [tcl::mathfunc::min {*}$times] [tcl::mathfunc::max {*}$times]]
  }
  foreach gate [get_cells -filter "ref_name =~ ICG*" *] {
    set times {}
    foreach cell [get_fanout -from [get_pins [get_full_name $gate]/GCLK] -endpoints_only -only_cells] {
      set pin [get_pins -quiet [get_full_name $cell]/CLK]
      if {[llength $pin] && [regexp {^(SDF|DFF)} [get_property $cell ref_name]]} {
        lappend times [get_property $pin arrival_max_rise]
      }
    }
    if {[llength $times]} {
      puts $out [format "%s: %d registers, mean %.1f min %.1f max %.1f ps" [get_full_name $gate] [llength $times] \
        [mean $times] [tcl::mathfunc::min {*}$times] [tcl::mathfunc::max {*}$times]]
    }
  }
  foreach name [lsort [dict keys $::sram_clocks]] {
    lassign [sram_lead $name] lead count macro
    puts $out [format "%s: clock pin %.1f ps, %.1f ps ahead of its %d registers" $name $macro $lead $count]
  }
  close $out
}
