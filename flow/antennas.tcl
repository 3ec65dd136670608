source flow/settings.tcl
set ::clock_tree_built 1
open_stage 13_detail_route

set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $min_clock_layer-$max_routing_layer
set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1

# antenna repair
# The nets that the router left over the ratio get diodes, bridges or
# repeaters, and a second route, bounded as the first, mends the wires.
set violations [check_antennas -report_file $layout_dir/14_antennas_before.rpt]
puts "antennas: $violations violations after detailed routing"
if {$violations > 0} {
    repair_antennas $diode_cell -ratio_margin $antenna_ratio_margin
    check_placement -verbose
    detailed_route -droute_end_iter $route_iterations \
        -bottom_routing_layer $min_routing_layer -top_routing_layer $max_routing_layer \
        -output_drc $layout_dir/14_route_drc.rpt -verbose 1
    set violations [check_antennas -report_file $layout_dir/14_antennas.rpt]
    puts "antennas: $violations violations after repair"
}

save_stage 14_antennas
