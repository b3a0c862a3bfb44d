# late arrivals of the rising clock edge, worst corner (ps)
proc clock_arrivals {clock} {
  lmap pin [all_registers -clock_pins -clock $clock] { get_property $pin arrival_max_rise }
}

proc mean {values} {
  expr {[tcl::mathop::+ {*}$values] / double([llength $values])}
}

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

# registers below a clock gate
proc gate_arrivals {gate} {
  set times {}
  foreach cell [get_fanout -from [get_pins [get_full_name $gate]/GCLK] -endpoints_only -only_cells] {
    set pin [get_pins -quiet [get_full_name $cell]/CLK]
    if {[llength $pin] && [regexp {^(SDF|DFF)} [get_property $cell ref_name]]} {
      lappend times [get_property $pin arrival_max_rise]
    }
  }
  return $times
}

proc report_clock_latencies {file} {
  set out [open $file w]
  foreach clock {core_clk cfg_clk} {
    set times [clock_arrivals $clock]
    puts $out [format "%s: %d registers, late arrival mean %.1f min %.1f max %.1f ps" $clock [llength $times] \
      [mean $times] [tcl::mathfunc::min {*}$times] [tcl::mathfunc::max {*}$times]]
  }
  foreach gate [get_cells -filter "ref_name =~ ICG*" *] {
    set times [gate_arrivals $gate]
    if {[llength $times]} {
      puts $out [format "%s: %d registers, mean %.1f min %.1f max %.1f ps" [get_full_name $gate] [llength $times] \
        [mean $times] [tcl::mathfunc::min {*}$times] [tcl::mathfunc::max {*}$times]]
    }
  }
  foreach name [lsort [lmap inst [[ord::get_db_block] getInsts] { expr {[[$inst getMaster] isBlock] ? [$inst getName] : [continue]} }]] {
    lassign [sram_lead $name] lead count macro
    puts $out [format "%s: clock pin %.1f ps, %.1f ps ahead of its %d registers" $name $macro $lead $count]
  }
  close $out
}
