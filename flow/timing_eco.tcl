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
# global routes did, and from nets that detailed routing took round a crowd
# past their slew limit. Cells are sized or buffered on the extracted wires,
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
proc limit_violators {} {
    sta::redirect_string_begin
    report_check_types -max_slew -max_capacitance -violators
    set count 0
    foreach line [split [sta::redirect_string_end] \n] {
        if {[string match "*(VIOLATED)" $line]} {
            puts "timing eco: over its limit: [string trim $line]"
            incr count
        }
    }
    return $count
}

# A second round repairs what the first one's new wires left over their
# limits, since a buffer's new net can be routed round a macro column too.
for {set round 1} {$round <= 2} {incr round} {
    global_route -start_incremental
    repair_design
    repair_timing -setup
    repair_timing -hold -hold_margin $eco_hold_margin -hold_missed_only
    detailed_placement
    check_placement -verbose
    global_route -end_incremental
    detailed_route -droute_end_iter $route_iterations \
        -bottom_routing_layer $min_routing_layer -top_routing_layer $max_routing_layer \
        -output_drc $layout_dir/16_route_drc.rpt -verbose 1

    foreach {corner rc} {slow max fast min} {
        extract_parasitics -ext_model_file $rules_dir/rules.openrcx.sky130A.$rc.calibre {*}$extraction_options
        write_spef $layout_dir/16_$rc.spef
        read_spef -corner $corner $layout_dir/16_$rc.spef
    }
    set over [limit_violators]
    puts "timing eco: round $round, $over pins over their slew or capacitance limits"
    if {$over == 0} {
        break
    }
}

# antennas of the new wires
set violations [check_antennas -report_file $layout_dir/16_antennas.rpt]
puts "antennas: $violations violations after the repair"

set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 0 -right 0
filler_placement $fill_cells
global_connect
check_placement -verbose

save_stage 16_timing_eco
