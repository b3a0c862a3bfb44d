#!/bin/sh
# the next line runs the file in openroad when it is called from the shell \
CLOCK_ARGS="$*" exec openroad -no_init -exit "$0"

set database ""
set sdc constraints/func.sdc
set corner ""
set self_test 0
set arguments [expr {[info exists ::env(CLOCK_ARGS)] ? $::env(CLOCK_ARGS) : ""}]
while {[llength $arguments]} {
  set arguments [lassign $arguments argument]
  switch -glob -- $argument {
    --corner {
      set arguments [lassign $arguments corner]
    }
    --sdc {
      set arguments [lassign $arguments sdc]
    }
    --self-test {
      set self_test 1
    }
    -* {
      puts "usage: scripts/clock_report.tcl \[DATABASE\] \[--corner SS|FF\] \[--sdc FILE\] \[--self-test\]"
      exit 2
    }
    default {
      set database $argument
    }
  }
}
if {$database eq ""} {
  set database build/motion_estimator/5_cts.odb
  if {![file exists $database] && [file exists build/backend/5_cts.odb]} {
    set database build/backend/5_cts.odb
  }
}
set script [file normalize [info script]]

# limits of doc/plan.rst (Clock tree)
set skew_max {SS 80 FF 60}
set lead_min {SS 15 FF 40}
set lead_max 120

proc fail {message} {
  puts "clock_report: $message"
  puts "CLOCK_REPORT FAIL"
  exit 1
}

# one session per corner, so that no corner's latency leaks into the other
proc run_corner {corner database sdc} {
  global script
  set ::env(CLOCK_ARGS) [list $database --corner $corner --sdc $sdc]
  set failed [catch {exec openroad -no_init -exit $script 2>@1} output]
  set lines [lmap line [split $output \n] {
    if {[regexp {^(OpenROAD|Features|This program|Components of|\[INFO ORD-0030\]|child process exited)} $line]} {
      continue
    }
    set line
  }]
  set ::last_output [join $lines \n]
  puts $::last_output
  return $failed
}

# self-test: a constraint file without clocks, which the report must refuse
if {$self_test} {
  set failed [run_corner SS $database tests/cases/clock_report/no_clocks.sdc]
  if {!$failed} {
    puts "clock_report self-test: the report ran with no clocks defined"
    exit 1
  }
  # a failure for any other reason, such as an unreadable database, proves nothing
  if {![regexp {defines no clock} $::last_output]} {
    puts "clock_report self-test: the report failed, but not for the missing clocks"
    exit 1
  }
  puts "clock_report self-test: the report failed without clocks, as it must"
  exit 0
}

if {$corner eq ""} {
  set failed 0
  foreach corner {SS FF} {
    incr failed [run_corner $corner $database $sdc]
  }
  puts "CLOCK_REPORT [expr {$failed ? "FAIL" : "PASS"}] database $database"
  exit [expr {$failed ? 1 : 0}]
}

# a single corner from here on
if {$corner ni {SS FF}} {
  fail "corner must be SS or FF, not $corner"
}
set_thread_count 4
suppress_message STA 1212
suppress_message STA 1111
if {![file exists $database] || [catch {read_db $database}]} {
  fail "cannot read $database"
}
set block [ord::get_db_block]
if {$block eq "NULL"} {
  fail "$database holds no block"
}

# liberty of the corner for every Vt in the database; the SRAMs have their typical view only
set platform_dir $::env(FLOW_HOME)/platforms/asap7
set flavours {}
foreach inst [$block getInsts] {
  if {[regexp {_ASAP7_75t_(SL|L|R)$} [[$inst getMaster] getName] -> suffix]} {
    dict set flavours [dict get {SL SLVT L LVT R RVT} $suffix] 1
  }
}
foreach vt [dict keys $flavours] {
  foreach group {AO INVBUF OA SEQ SIMPLE} {
    set found [lsort [glob -nocomplain $platform_dir/lib/NLDM/asap7sc7p5t_${group}_${vt}_${corner}_nldm_*]]
    if {![llength $found]} {
      fail "no $corner Liberty for $group $vt"
    }
    read_liberty [lindex $found 0]
  }
}
foreach master {fakeram_256x128 fakeram_256x64 fakeram7_64x256} {
  read_liberty $platform_dir/lib/NLDM/$master.lib
}

# constraints as after the tree; the fast corner takes the SDC's fast source latency
set ::clock_tree_built 1
if {$corner eq "FF"} {
  set ::env(SIGNOFF_ROLE) fast
}
if {![file exists $sdc] || [catch {read_sdc $sdc} message]} {
  fail "cannot read $sdc"
}
set clocks [all_clocks]
if {![llength $clocks]} {
  fail "$sdc defines no clock"
}
foreach name {core_clk cfg_clk} {
  if {[lsearch -exact [lmap clock $clocks { get_name $clock }] $name] < 0} {
    fail "$sdc defines no clock $name"
  }
}
set_propagated_clock $clocks

source $platform_dir/setRC.tcl
set_wire_rc -clock -layer M5
estimate_parasitics -placement

# clock gate above each net, outermost first, traced through buffers and inverters
set gates_above {}
proc gates_above {net} {
  global gates_above
  set name [$net getName]
  if {[dict exists $gates_above $name]} {
    return [dict get $gates_above $name]
  }
  set gates {}
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal]} {
      continue
    }
    set driver [$iterm getInst]
    set master [[$driver getMaster] getName]
    set input ""
    if {[string match ICG* $master]} {
      set input [$driver findITerm CLK]
    } elseif {[regexp {^(BUF|INV|HB)} $master]} {
      set input [$driver findITerm A]
    }
    if {$input ne "" && [$input getNet] ne "NULL"} {
      set gates [gates_above [$input getNet]]
      if {[string match ICG* $master]} {
        lappend gates [regsub {\.u_icg$} [$driver getName] ""]
      }
    }
  }
  dict set gates_above $name $gates
  return $gates
}

proc statistics {values} {
  set count [llength $values]
  if {!$count} {
    return [list 0 0 0 0 0]
  }
  set sorted [lsort -real $values]
  set mean [expr {[tcl::mathop::+ {*}$values] / double($count)}]
  return [list $count [lindex $sorted 0] $mean [lindex $sorted end] [expr {[lindex $sorted end] - [lindex $sorted 0]}]]
}

# late rising arrival at every clock pin, less the arrival at the clock's own port
set arrival {}
set origins {}
set clock_of {}
set region_of {}
set macro_pins {}
set register_count 0
foreach clock $clocks {
  set name [get_name $clock]
  set source [lindex [get_property $clock sources] 0]
  set origin [get_property $source arrival_max_rise]
  if {![string is double -strict $origin]} {
    set origin 0
  }
  dict set origins $name $origin
  set pins [all_registers -rise_clock $clock -clock_pins]
  if {![llength $pins]} {
    fail "clock $name reaches no register"
  }
  foreach pin $pins {
    set iterm [sta::sta_to_db_pin $pin]
    set inst [$iterm getInst]
    set value [get_property $pin arrival_max_rise]
    if {![string is double -strict $value]} {
      continue
    }
    set inst_name [$inst getName]
    dict set arrival $inst_name [expr {$value - $origin}]
    dict set clock_of $inst_name $name
    set gates [gates_above [$iterm getNet]]
    dict set region_of $inst_name [expr {[llength $gates] ? [string map {\\ ""} [lindex $gates 0]] : "free-running $name"}]
    if {[[$inst getMaster] isBlock]} {
      lappend macro_pins $pin
    } else {
      incr register_count
    }
  }
}
if {!$register_count} {
  fail "no register has a clock arrival"
}

# by clock
puts "corner $corner, database $database, late rising arrivals in ps from the clock port"
puts ""
puts [format "%-10s %-9s %6s %8s %8s %8s %8s %8s" clock sinks count min mean max skew port]
foreach clock $clocks {
  set name [get_name $clock]
  foreach kind {registers macros} {
    set values {}
    dict for {inst value} $arrival {
      set is_macro [[[$block findInst $inst] getMaster] isBlock]
      if {[dict get $clock_of $inst] eq $name && $is_macro == ($kind eq "macros")} {
        lappend values $value
      }
    }
    if {[llength $values]} {
      puts [format "%-10s %-9s %6d %8.1f %8.1f %8.1f %8.1f %8.1f" $name $kind {*}[statistics $values] [dict get $origins $name]]
    }
  }
}

# the plan's skew limit on core_clk's registers
set problems {}
set values {}
dict for {inst value} $arrival {
  if {[dict get $clock_of $inst] eq "core_clk" && ![[[$block findInst $inst] getMaster] isBlock]} {
    lappend values $value
  }
}
set skew [lindex [statistics $values] 4]
puts [format "core_clk register skew %.1f ps, limit %.0f ps at %s" $skew [dict get $skew_max $corner] $corner]
if {$skew > [dict get $skew_max $corner]} {
  lappend problems [format "core_clk skew %.1f ps over %.0f" $skew [dict get $skew_max $corner]]
}

# by stall region
puts ""
puts [format "%-36s %-9s %6s %8s %8s %8s %8s  %s" "stall region" clock count min mean max skew macros]
set regions [lsort -unique [dict values $region_of]]
foreach region $regions {
  set values {}
  set macros {}
  set region_clocks {}
  dict for {inst value} $arrival {
    if {[dict get $region_of $inst] ne $region} {
      continue
    }
    dict set region_clocks [dict get $clock_of $inst] 1
    if {[[[$block findInst $inst] getMaster] isBlock]} {
      lappend macros [regsub {\.u_ram$} $inst ""]
    } else {
      lappend values $value
    }
  }
  set figures [lmap value [statistics $values] { expr {[llength $values] ? [format %.1f $value] : "-"} }]
  lset figures 0 [llength $values]
  puts [format "%-36s %-9s %6s %8s %8s %8s %8s  %s" $region [join [dict keys $region_clocks] ,] \
    {*}$figures [join [lsort -dictionary $macros] " "]]
}

# each macro against the registers that drive its inputs and those that take its read data
puts ""
puts [format "%-28s %8s %6s %8s %8s %6s %8s %8s" macro arrival "in" mean lead "out" mean lead]
set outside 0
foreach pin $macro_pins {
  set inst [[sta::sta_to_db_pin $pin] getInst]
  set name [$inst getName]
  set inputs {}
  set outputs {}
  foreach macro_pin [get_pins -of_objects [sta::Pin_instance $pin]] {
    set iterm [sta::sta_to_db_pin $macro_pin]
    if {[$iterm getNet] eq "NULL" || [[$iterm getMTerm] getSigType] ne "SIGNAL"} {
      continue
    }
    if {[$iterm isOutputSignal]} {
      lappend outputs $macro_pin
    } elseif {[[$iterm getMTerm] getName] ne "clk"} {
      lappend inputs $macro_pin
    }
  }
  set row [list [regsub {\.u_ram$} $name ""] [dict get $arrival $name]]
  foreach side {in out} pins [list $inputs $outputs] {
    if {$side eq "in"} {
      set ends [get_fanin -to $pins -startpoints_only -only_cells -flat]
    } else {
      set ends [get_fanout -from $pins -endpoints_only -only_cells -flat]
    }
    set values {}
    foreach end $ends {
      set end_name [[sta::sta_to_db_inst $end] getName]
      if {$end_name ne $name && [dict exists $arrival $end_name] && ![[[$block findInst $end_name] getMaster] isBlock]} {
        lappend values [dict get $arrival $end_name]
      }
    }
    lassign [statistics $values] count _ mean
    if {$count} {
      set lead [expr {$mean - [dict get $arrival $name]}]
      if {$side eq "in" && ($lead < [dict get $lead_min $corner] || $lead > $lead_max)} {
        incr outside
      }
      lappend row $count $mean $lead
    } else {
      lappend row 0 - -
    }
  }
  puts [format "%-28s %8.1f %6s %8s %8s %6s %8s %8s" {*}[lmap value $row {
    expr {[string is double -strict $value] && ![string is integer -strict $value] ? [format %.1f $value] : $value}
  }]]
}
puts [format "lead is the registers' mean arrival less the macro's; the inputs' lead must lie within %.0f to %.0f ps at %s, %d outside" \
  [dict get $lead_min $corner] $lead_max $corner $outside]
if {$outside} {
  lappend problems "$outside macro input sides outside their lead"
}

if {[llength $problems]} {
  puts "corner $corner: [join $problems {; }]"
  puts "CLOCK_REPORT FAIL corner $corner"
  exit 1
}
puts "corner $corner done"
exit 0
