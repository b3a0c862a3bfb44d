source flow/platform.tcl
set_thread_count $::env(THREADS)
set build $::env(BUILD_DIR)
set mode $::env(VIEW_MODE)
set corner $::env(VIEW_CORNER)
read_db $build/6_final.odb
foreach lib [concat [cell_libraries $corner] $sram_libs] {
  read_liberty $lib
}

# Parasitics go in ahead of the SDC, as in sign-off, because the port budgets are taken
# from the mean clock arrival that the SDC finds when it is read.
read_spef $build/views/motion_estimator.spef
if {$corner eq "FF"} {
  set ::env(SIGNOFF_ROLE) fast
}
set ::clock_tree_built 1
read_sdc constraints/$mode.sdc

write_sdc -no_timestamp $build/views/motion_estimator_${mode}_[string tolower $corner].sdc
