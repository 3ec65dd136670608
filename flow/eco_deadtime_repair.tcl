source flow/settings.tcl
set ::clock_tree_built 1
read_db $layout_dir/eco.odb
set_dont_use $dont_use_cells
read_constraints

set block [ord::get_db_block]
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $min_clock_layer-$max_routing_layer
set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1

proc plain_name {object} {
    string map {\\ ""} [$object getName]
}

# extracted timing of the changed layout
set rules_dir $::env(PDK_ROOT)/sky130A/libs.tech/openlane
foreach {corner rc} {slow max fast min} {
    extract_parasitics -ext_model_file $rules_dir/rules.openrcx.sky130A.$rc.calibre {*}$extraction_options
    write_spef $layout_dir/eco_repair_$rc.spef
    read_spef -corner $corner $layout_dir/eco_repair_$rc.spef
}
report_worst_slack -max
report_worst_slack -min
report_tns

# repair on the routed wires
# The cells and nets of the metal revision are held, so that slew,
# capacitance, setup and hold are repaired on the change's own nets and
# the start nets that it joined. Fill leaves the rows for new buffers.
set start {}
foreach line [split [string trim [read [open $layout_dir/eco_start.txt]]] \n] {
    dict set start [lindex $line 0] 1
}
set changed {}
foreach name [split [string trim [read [open $layout_dir/eco_nets.txt]]] \n] {
    dict set changed $name 1
}
foreach inst [$block getInsts] {
    foreach pattern $fill_cells {
        if {[string match $pattern [[$inst getMaster] getName]]} {
            odb::dbInst_destroy $inst
            break
        }
    }
}
global_route -start_incremental
set held_insts {}
set held_nets {}
set start_status {}
foreach inst [$block getInsts] {
    if {[dict exists $start [plain_name $inst]]} {
        dict set start_status [$inst getName] [$inst getPlacementStatus]
        if {![$inst isDoNotTouch]} {
            $inst setDoNotTouch 1
            lappend held_insts $inst
        }
    }
}
foreach net [$block getNets] {
    if {![dict exists $changed [$net getName]] && ![$net isSpecial] && ![$net isDoNotTouch]} {
        set start_net 0
        foreach iterm [$net getITerms] {
            if {[dict exists $start [plain_name [$iterm getInst]]]} {
                set start_net 1
                break
            }
        }
        if {$start_net} {
            $net setDoNotTouch 1
            lappend held_nets $net
        }
    }
}

# held start nets over their limits
# A detour of the change can take a start net past its slew or capacitance
# limit. Such a net is released, so that repair can buffer it, and its start
# cells stay as they are.
sta::redirect_string_begin
report_check_types -max_slew -max_capacitance -violators
set violators {}
foreach line [split [sta::redirect_string_end] \n] {
    if {[regexp {^(\S+/\S+)\s+\S+\s+\S+\s+-\S+ \(VIOLATED\)} $line -> pin]} {
        dict set violators $pin 1
    }
}
set still_held {}
foreach net $held_nets {
    set over 0
    foreach iterm [$net getITerms] {
        if {[dict exists $violators "[plain_name [$iterm getInst]]/[[$iterm getMTerm] getName]"]} {
            set over 1
            break
        }
    }
    if {$over} {
        $net setDoNotTouch 0
        puts "eco repair: released [plain_name $net]"
    } else {
        lappend still_held $net
    }
}
puts "eco repair: [expr {[llength $held_nets] - [llength $still_held]}] held start nets released over their limits"
set held_nets $still_held

repair_design -slew_margin $repair_slew_margin -cap_margin $repair_cap_margin
repair_timing -setup -setup_margin $eco_setup_margin
repair_timing -hold -hold_margin $eco_hold_margin
foreach net $held_nets {
    $net setDoNotTouch 0
}
foreach inst $held_insts {
    $inst setDoNotTouch 0
}

# Only the new buffers and resized cells move.
foreach inst [$block getInsts] {
    if {[dict exists $start_status [$inst getName]]} {
        $inst setPlacementStatus LOCKED
    }
}
detailed_placement
check_placement -verbose
foreach inst [$block getInsts] {
    if {[dict exists $start_status [$inst getName]]} {
        $inst setPlacementStatus [dict get $start_status [$inst getName]]
    }
}

# nets that repair changed have lost their wires
set stripped 0
foreach net [$block getNets] {
    if {![$net isSpecial] && [$net getWire] eq "NULL" && [llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
        incr stripped
    }
}
puts "eco repair: $stripped nets to route again"
global_route -end_incremental
detailed_route -droute_end_iter $route_iterations \
    -bottom_routing_layer $min_routing_layer -top_routing_layer $max_routing_layer \
    -output_drc $layout_dir/eco_repair_drc.rpt -verbose 1
# antennas, in up to three rounds of diodes and routing
for {set round 1} {$round <= 3} {incr round} {
    set violations [check_antennas -report_file $layout_dir/eco_repair_antennas.rpt]
    puts "eco repair: $violations antenna violations after round $round of routing"
    if {$violations == 0} {
        break
    }
    repair_antennas $diode_cell -ratio_margin $antenna_ratio_margin
    check_placement -verbose
    detailed_route -droute_end_iter $route_iterations \
        -bottom_routing_layer $min_routing_layer -top_routing_layer $max_routing_layer \
        -output_drc $layout_dir/eco_repair_drc.rpt -verbose 1
}
set violations [check_antennas -report_file $layout_dir/eco_repair_antennas.rpt]
puts "eco repair: $violations antenna violations"
set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 0 -right 0
filler_placement -prefix ECO_REPAIR_FILL_ $fill_cells
global_connect
check_placement -verbose

write_db $layout_dir/eco_repaired.odb
write_def $layout_dir/eco_repaired.def
