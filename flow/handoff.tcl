source flow/platform.tcl
set_thread_count $::env(THREADS)
set build $::env(BUILD_DIR)
set views $build/views
file mkdir $views
read_db $build/6_final.odb
foreach lib [concat [cell_libraries SS] $sram_libs] {
  read_liberty $lib
}
set ::clock_tree_built 1
read_sdc constraints/func.sdc

write_abstract_lef -bloat_occupied_layers $views/motion_estimator.lef
write_verilog $views/motion_estimator.v
write_sdc -no_timestamp $views/motion_estimator.sdc

define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $views/motion_estimator.spef
