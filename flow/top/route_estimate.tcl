# ----------------------------------------------------------------------
# route_estimate.tcl
# Global-route congestion estimate of the placed top
# ----------------------------------------------------------------------

source $::env(FLOW_DIR)/top.tcl

read_db $out_dir/3_place.odb
foreach lib $slow_libs {
    read_liberty $lib
}
read_liberty $engine_lib_slow

source $platform_dir/setRC.tcl
set_routing_layers -signal $min_route_layer-$max_route_layer \
    -clock $min_route_layer-$max_route_layer
set_global_routing_layer_adjustment $min_route_layer-$max_route_layer 0.25

global_route -allow_congestion -verbose \
    -congestion_report_file $out_dir/route_congestion.rpt

write_guides $out_dir/route.guide
write_db $out_dir/3_route_estimate.odb
