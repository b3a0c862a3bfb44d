source flow/views.tcl
read_db $build/4_1_global.odb
read_sdc constraints/func.sdc

source $platform_dir/setRC.tcl
set_routing_layers -signal M2-M7 -clock M4-M7
set_global_routing_layer_adjustment M2-M7 0.25
set_dont_use [lmap pattern $::env(SYNTH_DONT_USE) { get_lib_cells */$pattern }]

# electrical repair; repair_design skips a net under case analysis, so the scan enable
# is freed while its buffer tree is built
estimate_parasitics -placement
unset_case_analysis [get_ports scan_enable]
source flow/port_buffers.tcl
buffer_bare_ports port_buffer
repair_design
set_case_analysis 0 [get_ports scan_enable]
global_connect

source flow/legalize.tcl

# legal placement
legalize
# the legal placement; its mirroring runs in flow/place_mirror.tcl, in a session of its own
write_db $build/4_2_legal.odb
