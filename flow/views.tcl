source flow/platform.tcl

set_thread_count $::env(THREADS)
set build $::env(BUILD_DIR)
file mkdir $build/reports

# timing views at the slow corner
suppress_message STA 1212
foreach lib [concat [cell_libraries SS] $sram_libs] {
  read_liberty $lib
}
