#!/bin/sh
# the next line runs the file in openroad when it is called from the shell \
CENSUS_ARGS="$*" exec openroad -no_init -exit "$0"

# Cells of a database by what put them there: logic of synthesis, scan flops, clock tree,
# hold repair, buffers of repair and ports, and physical cells. A cell is classed by its
# master and by the names that the flow's stages give to what they insert.
set arguments [expr {[info exists ::env(CENSUS_ARGS)] ? $::env(CENSUS_ARGS) : ""}]
if {[llength $arguments] != 1} {
  puts "usage: scripts/cell_census.tcl DATABASE"
  exit 2
}
set database [lindex $arguments 0]
if {![file exists $database] || [catch {read_db $database}]} {
  puts "cell_census: cannot read $database"
  exit 1
}
set block [ord::get_db_block]
if {$block eq "NULL"} {
  puts "cell_census: $database holds no block"
  exit 1
}

set rules {
  physical  {master {^(TAPCELL|FILLER|DECAP|FILLERxp)}}
  macro     {block {}}
  hold      {name {^hold}}
  clock     {name {^(clkbuf|clkload|clone|clock_|cfg_clk_delay|.*_clock_[0-9]+$)}}
  clock     {master {^ICG}}
  port      {name {^(port_buffer|eco[0-9]*_port)}}
  buffer    {name {^(place|wire|rebuffer|split|max_cap|max_length|load_slew|input|output|gate_clone)[0-9_]}}
  scan      {master {^SDF}}
  flop      {master {^(DFF|DLL|DHL)}}
}
set counts {}
set areas {}
set total 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set master_name [$master getName]
  set name [$inst getName]
  set class logic
  foreach {kind rule} $rules {
    lassign $rule field pattern
    if {($field eq "block" && [$master isBlock]) ||
        ($field eq "master" && [regexp $pattern $master_name]) ||
        ($field eq "name" && [regexp $pattern $name])} {
      set class $kind
      break
    }
  }
  set area [expr {[ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
  dict incr counts $class
  dict set areas $class [expr {([dict exists $areas $class] ? [dict get $areas $class] : 0.0) + $area}]
  incr total
}
puts [format "%-10s %8s %10s" class cells "area um2"]
foreach class {logic flop scan clock hold buffer port macro physical} {
  if {[dict exists $counts $class]} {
    puts [format "%-10s %8d %10.1f" $class [dict get $counts $class] [dict get $areas $class]]
  }
}
puts [format "%-10s %8d" total $total]
