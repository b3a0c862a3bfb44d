source flow/clock_report.tcl

set balance_buffer BUFx4_ASAP7_75t_$primary_vt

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
