set platform_dir $::env(FLOW_HOME)/platforms/asap7
set sram_masters {fakeram_256x128 fakeram_256x64 fakeram7_64x256}

# views
set tech_lef $platform_dir/lef/asap7_tech_1x_201209.lef
set cell_lefs {}
foreach vt $::env(SYNTH_VT) {
  lappend cell_lefs $platform_dir/lef/asap7sc7p5t_28_[string range $vt 0 end-2]_1x_220121a.lef
}
set sram_lefs {}
foreach master $sram_masters {
  lappend sram_lefs $platform_dir/lef/$master.lef
}

# liberty by corner (SS, TT or FF), the earliest release of each group
proc cell_libraries {corner} {
  global platform_dir
  set files {}
  foreach vt $::env(SYNTH_VT) {
    foreach group {AO INVBUF OA SEQ SIMPLE} {
      set found [lsort [glob $platform_dir/lib/NLDM/asap7sc7p5t_${group}_${vt}_${corner}_nldm_*]]
      lappend files [lindex $found 0]
    }
  }
  return $files
}

set sram_libs {}
foreach master $sram_masters {
  lappend sram_libs $platform_dir/lib/NLDM/$master.lib
}

# suffix of the Vt that gives flops, ties and clock buffers
set primary_vt [string range [lindex $::env(SYNTH_VT) 0] 0 end-2]
