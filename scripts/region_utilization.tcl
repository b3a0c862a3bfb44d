#!/bin/sh
# the next line runs the file in openroad when it is called from the shell \
REGION_ARGS="$*" exec openroad -no_init -exit "$0"

set database build/motion_estimator/4_place.odb
set limit 85
set self_test 0
set arguments [expr {[info exists ::env(REGION_ARGS)] ? $::env(REGION_ARGS) : ""}]
while {[llength $arguments]} {
  set arguments [lassign $arguments argument]
  switch -glob -- $argument {
    --limit {
      set arguments [lassign $arguments limit]
    }
    --self-test {
      set self_test 1
    }
    -* {
      puts "usage: scripts/region_utilization.tcl \[DATABASE\] \[--limit PERCENT\] \[--self-test\]"
      exit 2
    }
    default {
      set database $argument
    }
  }
}
if {![string is double -strict $limit] || $limit <= 0} {
  puts "region_utilization: the limit must be a positive percentage, not '$limit'"
  puts "REGION_UTILIZATION FAIL"
  exit 1
}
# self-test: a limit of 1% that every region must break
if {$self_test} {
  set limit 1
}
set_thread_count 4

if {![file exists $database] || [catch {read_db $database} message]} {
  puts "region_utilization: cannot read $database"
  puts "REGION_UTILIZATION FAIL"
  exit 1
}
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]

proc fail {message} {
  puts "region_utilization: $message"
  puts "REGION_UTILIZATION FAIL"
  exit 1
}

proc um {value} {
  return [expr {double($value) / $::dbu}]
}

# overlap of two boxes {x0 y0 x1 y1} in square database units
proc overlap {a b} {
  lassign $a ax0 ay0 ax1 ay1
  lassign $b bx0 by0 bx1 by1
  set width [expr {min($ax1, $bx1) - max($ax0, $bx0)}]
  set height [expr {min($ay1, $by1) - max($ay0, $by0)}]
  if {$width <= 0 || $height <= 0} {
    return 0.0
  }
  return [expr {double($width) * $height}]
}

proc box {object} {
  return [list [$object xMin] [$object yMin] [$object xMax] [$object yMax]]
}

# macros by role
set banks {}
set south {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set name [$inst getName]
  if {[string match *window_bank* $name]} {
    lappend banks [list [[$inst getBBox] xMin] $inst]
  } elseif {[string match *vector_memory* $name] || [string match *cadence_history* $name]} {
    lappend south [list [[$inst getBBox] xMin] $inst]
  }
}
set banks [lmap entry [lsort -integer -index 0 $banks] { lindex $entry 1 }]
set south [lmap entry [lsort -integer -index 0 $south] { lindex $entry 1 }]
if {[llength $banks] != 6 || [llength $south] != 3} {
  fail "found [llength $banks] window banks and [llength $south] south macros, the floorplan has 6 and 3"
}

# regions from the macro outlines
set core_box [box $core]
lassign $core_box core_x0 core_y0 core_x1 core_y1
set bank_bottom [tcl::mathfunc::max {*}[lmap inst $banks { [$inst getBBox] yMin }]]
set bank_west [[[lindex $banks 0] getBBox] xMin]
set bank_east [[[lindex $banks end] getBBox] xMax]
set south_top [tcl::mathfunc::max {*}[lmap inst $south { [$inst getBBox] yMax }]]
set vector_east [tcl::mathfunc::max {*}[lmap inst [lrange $south 0 1] { [$inst getBBox] xMax }]]
set history_west [[[lindex $south end] getBBox] xMin]

set regions {}
for {set pair 0} {$pair < 3} {incr pair} {
  set even [[lindex $banks [expr {2 * $pair}]] getBBox]
  set odd [[lindex $banks [expr {2 * $pair + 1}]] getBBox]
  lappend regions "field channel $pair" [list [$even xMax] $bank_bottom [$odd xMin] $core_y1]
}
lappend regions "SAD band" [list $bank_west $south_top $bank_east $bank_bottom]
lappend regions "south band" [list $vector_east $core_y0 $history_west $south_top]
lappend regions "west pass-through" [list $core_x0 $bank_bottom $bank_west $core_y1]
lappend regions "east pass-through" [list $bank_east $bank_bottom $core_x1 $core_y1]
lappend regions "core" $core_box

foreach {name region} $regions {
  lassign $region x0 y0 x1 y1
  if {$x1 <= $x0 || $y1 <= $y0} {
    fail "region $name is empty: the macros are not where the floorplan puts them"
  }
}

# row area and standard cell area in each region; fill and decap cells are left out
set cells {}
set unplaced 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master getType] in {CORE_SPACER CORE_ANTENNACELL} || [string match DECAP* [$master getName]]} {
    continue
  }
  if {![$inst isPlaced]} {
    incr unplaced
    continue
  }
  lappend cells [box [$inst getBBox]]
}
if {![llength $cells]} {
  fail "no placed standard cells in $database"
}
if {$unplaced} {
  fail "$unplaced standard cells are not placed"
}
set rows [lmap row [$block getRows] { box [$row getBBox] }]

puts [format "%-20s %-33s %10s %10s %7s" region "box (um)" "rows um2" "cells um2" util]
set failed 0
foreach {name region} $regions {
  set row_area 0.0
  foreach row $rows {
    set row_area [expr {$row_area + [overlap $row $region]}]
  }
  set cell_area 0.0
  foreach cell $cells {
    set cell_area [expr {$cell_area + [overlap $cell $region]}]
  }
  set row_area [expr {$row_area / $dbu / $dbu}]
  set cell_area [expr {$cell_area / $dbu / $dbu}]
  if {$row_area <= 0} {
    puts [format "%-20s has no rows" $name]
    incr failed
    continue
  }
  set utilization [expr {100.0 * $cell_area / $row_area}]
  lassign $region x0 y0 x1 y1
  set verdict ""
  if {$utilization > $limit} {
    set verdict "  over $limit%"
    incr failed
  }
  puts [format "%-20s %7.2f %7.2f %7.2f %7.2f %10.1f %10.1f %6.1f%%%s" $name \
    [um $x0] [um $y0] [um $x1] [um $y1] $row_area $cell_area $utilization $verdict]
}

puts "database $database, limit $limit%"
puts "REGION_UTILIZATION [expr {$failed ? "FAIL $failed" : "PASS 0"}] failed"
if {$self_test} {
  set count [expr {[llength $regions] / 2}]
  if {$failed != $count} {
    puts "region_utilization self-test: $failed of $count regions failed at $limit%, all must"
    exit 1
  }
  puts "region_utilization self-test: all $count regions failed at $limit%, as they must"
  exit 0
}
exit [expr {$failed ? 1 : 0}]
