source flow/settings.tcl
set ::clock_tree_built 1
open_stage 12_route_guides

set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $min_clock_layer-$max_routing_layer
read_guides $layout_dir/12_route_guides.guide

detailed_route -droute_end_iter $route_iterations \
    -bottom_routing_layer $min_routing_layer -top_routing_layer $max_routing_layer \
    -output_drc $layout_dir/13_route_drc.rpt -verbose 1

save_stage 13_detail_route
