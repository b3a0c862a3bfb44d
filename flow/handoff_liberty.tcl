source flow/platform.tcl
set_thread_count $::env(THREADS)
set build $::env(BUILD_DIR)
set corner $::env(VIEW_CORNER)
read_db $build/6_final.odb

# one corner in the session, so that its clock-to-output is not mixed with another's
foreach lib [concat [cell_libraries $corner] $sram_libs] {
  read_liberty $lib
}
if {$corner eq "FF"} {
  set ::env(SIGNOFF_ROLE) fast
}
set ::clock_tree_built 1
read_sdc constraints/func.sdc
read_spef $build/views/motion_estimator.spef

# the SDC's driving cell on the clock ports would count into every arc of the model
set_drive 0 [all_inputs]
write_timing_model -library_name motion_estimator_[string tolower $corner] \
  $build/views/motion_estimator_[string tolower $corner].lib
