source flow/platform.tcl

set_thread_count $::env(THREADS)
set build $::env(BUILD_DIR)
file mkdir $build/reports

# slow and fast corners; the SRAMs have their typical view in both, the fast corner's
# under a library name of its own because a second library of one name is dropped
suppress_message STA 1212
suppress_message STA 1111
file mkdir $build/lib
set fast_sram_libs {}
foreach lib $sram_libs {
  set master [file rootname [file tail $lib]]
  set copy $build/lib/${master}_fast.lib
  set text [read [set channel [open $lib]]]
  close $channel
  set channel [open $copy w]
  puts -nonewline $channel [regsub {library\s*\(\s*(\w+)\s*\)} $text {library (\1_fast)}]
  close $channel
  lappend fast_sram_libs $copy
}
define_corners slow fast
foreach lib [concat [cell_libraries SS] $sram_libs] {
  read_liberty -corner slow $lib
}
foreach lib [concat [cell_libraries FF] $fast_sram_libs] {
  read_liberty -corner fast $lib
}

proc report_corner_timing {file} {
  tee -quiet -file $file {report_worst_slack -max -digits 1}
  tee -quiet -append -file $file {report_tns -max -digits 1}
  tee -quiet -append -file $file {report_worst_slack -min -digits 1}
  tee -quiet -append -file $file {report_tns -min -digits 1}
  tee -quiet -append -file $file {report_check_types -max_slew -max_capacitance -max_fanout}
}
