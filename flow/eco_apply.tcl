source flow/platform.tcl
set build $::env(BUILD_DIR)
read_db $build/7_route.odb

# threshold swaps chosen by flow/eco.tcl on the extracted routes
set block [ord::get_db_block]
set count 0
proc swap {name master} {
  set inst [$::block findInst $name]
  set twin [[ord::get_db] findMaster $master]
  if {$inst eq "NULL" || $twin eq "NULL"} {
    error "cannot swap $name to $master"
  }
  $inst swapMaster $twin
  incr ::count
}
source $build/eco_swaps.tcl
puts "eco: $count cells swapped on the routed database"
check_placement -verbose
write_db $build/7_eco.odb
