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
# The fill and decap cells leave the rows for each round of repair and are
# placed again before its wires are judged.
proc remove_fill {} {
    global fill_cells
    foreach inst [[ord::get_db_block] getInsts] {
        foreach pattern $fill_cells {
            if {[string match $pattern [[$inst getMaster] getName]]} {
                odb::dbInst_destroy $inst
                break
            }
        }
    }
}

# pins over their slew or capacitance limits, on the current parasitics
proc limit_violators {} {
    sta::redirect_string_begin
    report_check_types -max_slew -max_capacitance -violators
    set pins {}
    foreach line [split [sta::redirect_string_end] \n] {
        if {[regexp {^(\S+/\S+)\s+\S+\s+\S+\s+-\S+ \(VIOLATED\)} $line -> pin]} {
            puts "timing eco: over its limit: [string trim $line]"
            lappend pins $pin
        }
    }
    return $pins
}

# the next drive strength of the same cell, or "" at the largest
proc stronger_master {master} {
    global dont_use_cells
    if {![regexp {^(.*_)([0-9]+)$} [$master getName] -> stem drive]} {
        return ""
    }
    set best ""
    set best_drive 0
    foreach library [[ord::get_db] getLibs] {
        foreach candidate [$library getMasters] {
            set name [$candidate getName]
            if {![regexp {^(.*_)([0-9]+)$} $name -> other other_drive] || $other ne $stem || $other_drive <= $drive} {
                continue
            }
            set excluded 0
            foreach pattern $dont_use_cells {
                if {[string match $pattern $name]} {
                    set excluded 1
                }
            }
            if {!$excluded && ($best eq "" || $other_drive < $best_drive)} {
                set best $candidate
                set best_drive $other_drive
            }
        }
    }
    return $best
}

# each driver of a net with a pin over its limit takes the next drive
# strength; a repair round's new buffers are sized, not buffered again
proc upsize_limit_drivers {pins} {
    set drivers {}
    foreach pin $pins {
        set sta_pin [get_pins -quiet [string map {\[ \\\[ \] \\\]} $pin]]
        if {$sta_pin eq ""} {
            puts "timing eco: no pin $pin"
            continue
        }
        foreach driver [get_pins -quiet -of_objects [get_nets -of_objects $sta_pin] -filter "direction == output"] {
            dict set drivers [sta::sta_to_db_inst [get_cells -of_objects $driver]] 1
        }
    }
    set sized 0
    foreach inst [dict keys $drivers] {
        set name [$inst getName]
        if {[$inst isDoNotTouch] || [[$inst getMaster] getType] ne "CORE"} {
            continue
        }
        set master [stronger_master [$inst getMaster]]
        if {$master eq ""} {
            puts "timing eco: $name is at its largest drive"
            dict set ::at_largest $name 1
            continue
        }
        puts "timing eco: $name [[$inst getMaster] getName] to [$master getName]"
        $inst swapMaster $master
        incr sized
    }
    return $sized
}

# a buffer at the far point of a detoured net's route before the load pin,
# for a pin that a larger driver did not bring under its limit
proc buffer_detour {pin {only_at_largest 0}} {
    set sta_pin [get_pins -quiet [string map {\[ \\\[ \] \\\]} $pin]]
    if {$sta_pin eq "" || [get_property $sta_pin direction] ne "input"} {
        return 0
    }
    set net [sta::sta_to_db_net [get_nets -of_objects $sta_pin]]
    set wire [$net getWire]
    set load [sta::sta_to_db_pin $sta_pin]
    set driver ""
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            set driver $iterm
        }
    }
    if {$wire eq "NULL" || $driver eq "" || $load eq "NULL"} {
        return 0
    }
    if {$only_at_largest && ![dict exists $::at_largest [[$driver getInst] getName]]} {
        return 0
    }
    lassign [$driver getAvgXY] - driver_x driver_y
    lassign [$load getAvgXY] - load_x load_y
    set shapes [odb::dbWireShapeItr]
    set shape [odb::dbShape]
    set best -1
    $shapes begin $wire
    while {[$shapes next $shape]} {
        if {[$shape isVia]} {
            continue
        }
        set x [expr {([$shape xMin] + [$shape xMax]) / 2}]
        set y [expr {([$shape yMin] + [$shape yMax]) / 2}]
        set reach [expr {min(abs($x - $driver_x) + abs($y - $driver_y), abs($x - $load_x) + abs($y - $load_y))}]
        if {$reach > $best} {
            set best $reach
            set point [list $x $y]
        }
    }
    if {$best < 0} {
        return 0
    }
    set dbu [[ord::get_db_block] getDbUnitsPerMicron]
    set location [list [expr {[lindex $point 0] / double($dbu)}] [expr {[lindex $point 1] / double($dbu)}]]
    insert_buffer -buffer_cell sky130_fd_sc_hd__buf_8 -load_pins $sta_pin -location $location \
        -buffer_name eco_detour -net_name eco_detour
    puts [format "timing eco: buffer before %s at %.1f %.1f um" $pin {*}$location]
    return 1
}

# Two rounds buffer and size on the extracted wires, the second on the
# first one's new wires, which are judged with the fill in place, as the
# final extraction sees them. In up to three more rounds the driver of a net
# still over a limit takes the next drive strength, since new buffers on the
# crowded columns were routed round them again, and a pin that stays over
# its limit gets a buffer at the far point of its route.
# Wires are judged 10% under the SDC's slew limit, because sign-off's
# extraction read repaired nets 2.2% and 7.6% over the flow's.
set eco_slew_limit [expr {0.9 * 1.5}]
set over {}
set before {}
for {set round 1} {$round <= 5} {incr round} {
    remove_fill
    set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1
    global_route -start_incremental
    if {$round <= 2} {
        set_max_transition 1.5 [current_design]
        repair_design
        repair_timing -setup
        repair_timing -hold -hold_margin $eco_hold_margin -hold_missed_only
    } else {
        set sizing {}
        set changes 0
        foreach pin $over {
            if {$pin in $before} {
                incr changes [buffer_detour $pin]
            } else {
                lappend sizing $pin
            }
        }
        set ::at_largest {}
        incr changes [upsize_limit_drivers $sizing]
        foreach pin $sizing {
            incr changes [buffer_detour $pin 1]
        }
        if {$changes == 0} {
            global_route -end_incremental
            break
        }
    }
    detailed_placement
    check_placement -verbose
    global_route -end_incremental
    detailed_route -droute_end_iter $route_iterations \
        -bottom_routing_layer $min_routing_layer -top_routing_layer $max_routing_layer \
        -output_drc $layout_dir/16_route_drc.rpt -verbose 1

    set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 0 -right 0
    filler_placement $fill_cells
    global_connect
    foreach {corner rc} {slow max fast min} {
        extract_parasitics -ext_model_file $rules_dir/rules.openrcx.sky130A.$rc.calibre {*}$extraction_options
        write_spef $layout_dir/16_$rc.spef
        read_spef -corner $corner $layout_dir/16_$rc.spef
    }
    set_max_transition $eco_slew_limit [current_design]
    if {$round >= 3} {
        set before $over
    }
    set over [limit_violators]
    puts "timing eco: round $round, [llength $over] pins over their slew or capacitance limits"
    if {[llength $over] == 0} {
        break
    }
}

# antennas of the new wires
set violations [check_antennas -report_file $layout_dir/16_antennas.rpt]
puts "antennas: $violations violations after the repair"

check_placement -verbose

save_stage 16_timing_eco
