source flow/platform.tcl
set_thread_count $::env(THREADS)
set build $::env(BUILD_DIR)
read_db $build/7_eco.odb

# fill every row; plain fillers only, because decap placed after routing can break
# spacing to the wires
set fillers {}
foreach vt $::env(SYNTH_VT) {
  set suffix [string range $vt 0 end-2]
  lappend fillers FILLER_ASAP7_75t_$suffix FILLERxp5_ASAP7_75t_$suffix
}
filler_placement $fillers
check_placement -verbose

# supplies of the new cells
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect

# database and DEF ahead of any extraction, which drops the router's patches
write_db $build/6_final.odb
write_def $build/6_final.def
report_design_area
