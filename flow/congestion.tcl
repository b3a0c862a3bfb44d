source flow/views.tcl
read_db $build/4_place.odb

set_routing_layers -signal M2-M7 -clock M4-M7
set_global_routing_layer_adjustment M2-M7 0.25

# the routes are not kept; only the overflow is wanted
tee -quiet -file $build/reports/place_congestion.txt {global_route -allow_congestion -congestion_iterations 10 -verbose}
