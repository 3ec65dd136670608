source flow/settings.tcl
set ::clock_tree_built 1
open_stage 15_fill

set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $min_clock_layer-$max_routing_layer
set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1

# extracted timing of the routed layout
set rules_dir $::env(PDK_ROOT)/sky130A/libs.tech/openlane
foreach {corner rc} {slow max fast min} {
    extract_parasitics -ext_model_file $rules_dir/rules.openrcx.sky130A.$rc.calibre {*}$extraction_options
    write_spef $layout_dir/16_$rc.spef
    read_spef -corner $corner $layout_dir/16_$rc.spef
}
report_corners

# repair on the routed wires
# The last misses come from paths that extraction reads slower than the
# global routes did. Cells are sized or buffered on the extracted wires,
# and only the nets that this touches are routed again.
# The fill and decap cells leave the rows for the repair and are placed
# again afterwards.
foreach inst [[ord::get_db_block] getInsts] {
    foreach pattern $fill_cells {
        if {[string match $pattern [[$inst getMaster] getName]]} {
            odb::dbInst_destroy $inst
            break
        }
    }
}
global_route -start_incremental
repair_timing -setup
repair_timing -hold -hold_margin $eco_hold_margin -hold_missed_only
detailed_placement
check_placement -verbose
global_route -end_incremental
detailed_route -droute_end_iter $route_iterations \
    -bottom_routing_layer $min_routing_layer -top_routing_layer $max_routing_layer \
    -output_drc $layout_dir/16_route_drc.rpt -verbose 1

# antennas of the new wires
set violations [check_antennas -report_file $layout_dir/16_antennas.rpt]
puts "antennas: $violations violations after the repair"

set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 0 -right 0
filler_placement $fill_cells
global_connect
check_placement -verbose

save_stage 16_timing_eco
