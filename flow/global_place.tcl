source flow/views.tcl
read_db $build/3_pdn.odb
read_sdc constraints/func.sdc

source $platform_dir/setRC.tcl
set_routing_layers -signal M2-M7 -clock M4-M7
set_global_routing_layer_adjustment M2-M7 0.25
set_dont_use [lmap pattern $::env(SYNTH_DONT_USE) { get_lib_cells */$pattern }]

# global placement
global_placement -timing_driven -routability_driven -density $::env(PLACE_DENSITY)

# scan chains by location; repair follows in a fresh session, because repair_design
# crashed on a stale pin when it ran in the session that had edited the netlist
source flow/scan_stitch.tcl
write_db $build/4_1_global.odb
