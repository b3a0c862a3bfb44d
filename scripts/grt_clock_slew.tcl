#!/bin/sh
# the next line runs the file in openroad when it is called from the shell \
GRT_SLEW_ARGS="$*" exec openroad -no_init -exit "$0"

# Clock-pin slew at TT on the global routes of a database, against the specification's limit
# of 60 ps (doc/plan.rst, Clock tree), so that a clock wire that the global router took
# round a macro is seen before detailed routing. The wires are the database's own guides
# (estimate_parasitics -global_routing reads them), the cells are the kit's TT views and
# the SRAMs their typical ones. On the global-route database of record 020 this read
# 139.3 ps at the pin where sign-off's extraction read 133.4, and 9 pins over 60 in both.
#
# usage: scripts/grt_clock_slew.tcl [DATABASE] [--limit PS]
# default DATABASE: build/motion_estimator/6_grt.odb

source flow/platform.tcl

set database build/motion_estimator/6_grt.odb
set limit 60.0
set arguments [expr {[info exists ::env(GRT_SLEW_ARGS)] ? $::env(GRT_SLEW_ARGS) : ""}]
while {[llength $arguments]} {
  set arguments [lassign $arguments argument]
  switch -glob -- $argument {
    --limit {
      set arguments [lassign $arguments limit]
    }
    -* {
      puts "usage: scripts/grt_clock_slew.tcl \[DATABASE\] \[--limit PS\]"
      exit 2
    }
    default {
      set database $argument
    }
  }
}

proc fail {message} {
  puts "grt_clock_slew: $message"
  puts "GRT_CLOCK_SLEW FAIL"
  exit 1
}

if {![file exists $database]} {
  fail "no database $database"
}
suppress_message STA 1212
foreach lib [concat [cell_libraries TT] $sram_libs] {
  read_liberty $lib
}
read_db $database
set guides 0
foreach net [[ord::get_db_block] getNets] {
  if {[llength [$net getGuides]]} {
    incr guides
  }
}
if {!$guides} {
  fail "$database has no global-route guides"
}
set ::clock_tree_built 1
if {[catch {read_sdc constraints/func.sdc} message]} {
  fail "cannot read constraints/func.sdc: $message"
}
source $platform_dir/setRC.tcl
estimate_parasitics -global_routing

set rows {}
foreach pin [all_registers -clock_pins] {
  set slew [get_property $pin slew_max]
  if {$slew eq ""} {
    fail "no slew at [get_full_name $pin]"
  }
  lappend rows [list $slew [get_full_name $pin]]
}
if {![llength $rows]} {
  fail "no register clock pin in $database"
}
set rows [lsort -real -decreasing -index 0 $rows]
set over 0
foreach row $rows {
  if {[lindex $row 0] > $limit} {
    incr over
  }
}
puts [format "grt_clock_slew: %s, %d nets with guides, %d clock pins, TT" $database $guides [llength $rows]]
foreach row [lrange $rows 0 4] {
  puts [format "  %6.1f ps  %s" {*}$row]
}
if {$over} {
  fail [format "%d of %d clock pins over %.1f ps" $over [llength $rows] $limit]
}
puts [format "GRT_CLOCK_SLEW PASS: worst %.1f ps, limit %.1f ps" [lindex $rows 0 0] $limit]
