source flow/platform.tcl

set_thread_count $::env(THREADS)
set build $::env(BUILD_DIR)
file mkdir $build/reports

# slow and fast corners, and the typical one where a stage asks for it; the SRAMs have their
# typical view in every corner, under a library name of its own in each, because a second
# library of one name is dropped
suppress_message STA 1212
suppress_message STA 1111
if {![info exists flow_corners]} {
  set flow_corners {slow fast}
}
set corner_kits {slow SS typical TT fast FF}
file mkdir $build/lib
define_corners {*}$flow_corners
foreach corner $flow_corners {
  set kit [dict get $corner_kits $corner]
  foreach lib [cell_libraries $kit] {
    read_liberty -corner $corner $lib
  }
  foreach lib $sram_libs {
    if {$corner eq "slow"} {
      read_liberty -corner $corner $lib
      continue
    }
    set master [file rootname [file tail $lib]]
    set copy $build/lib/${master}_$corner.lib
    set text [read [set channel [open $lib]]]
    close $channel
    set channel [open $copy w]
    puts -nonewline $channel [regsub {library\s*\(\s*(\w+)\s*\)} $text "library (\\1_$corner)"]
    close $channel
    read_liberty -corner $corner $copy
  }
}

proc report_corner_timing {file} {
  tee -quiet -file $file {report_worst_slack -max -digits 1}
  tee -quiet -append -file $file {report_tns -max -digits 1}
  tee -quiet -append -file $file {report_worst_slack -min -digits 1}
  tee -quiet -append -file $file {report_tns -min -digits 1}
  tee -quiet -append -file $file {report_check_types -max_slew -max_capacitance -max_fanout}
}
