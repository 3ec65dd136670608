source flow/settings.tcl
open_stage 5_global_place

set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

proc plain_name {object} {
    string map {\\ ""} [$object getName]
}

proc driver_of {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return $iterm
        }
    }
    return NULL
}

# The clock port behind a clock pin, through buffers, inverters and clock gates.
proc clock_port {iterm} {
    set net [$iterm getNet]
    while {$net ne "NULL"} {
        foreach bterm [$net getBTerms] {
            return [$bterm getName]
        }
        set driver [driver_of $net]
        if {$driver eq "NULL"} {
            return ""
        }
        set inst [$driver getInst]
        set clock_pin [$inst findITerm CLK]
        if {$clock_pin eq "NULL"} {
            set clock_pin [$inst findITerm A]
        }
        if {$clock_pin eq "NULL" || [$inst findITerm SCD] ne "NULL"} {
            return ""
        }
        set net [$clock_pin getNet]
    }
    return ""
}

proc location {inst} {
    global dbu
    lassign [$inst getLocation] x y
    list [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]
}

# scan flops by clock
set flops {}
foreach inst [$block getInsts] {
    if {[$inst findITerm SCD] ne "NULL"} {
        dict lappend flops [clock_port [$inst findITerm CLK]] $inst
    }
}
foreach clock [dict keys $flops] {
    puts "scan stitch: [llength [dict get $flops $clock]] flops on '$clock'"
}
foreach clock [dict keys $flops] {
    if {$clock ni {clk_core clk_axi}} {
        error "scan stitch: flops on '$clock' belong to no chain"
    }
}

# synchronizer pairs
# A synchronizer's first stage is followed in its chain by its own second
# stage, so no chain ends on it and its output keeps a single load. Timed
# placement may have buffered the net between them.
set second_stage {}
set second_stages {}
foreach inst [concat {*}[dict values $flops]] {
    if {![string match $sync_first_stage_pattern [plain_name $inst]]} {
        continue
    }
    set nets [list [[$inst findITerm Q] getNet]]
    while {[llength $nets] && ![dict exists $second_stage $inst]} {
        set nets [lassign $nets net]
        foreach iterm [$net getITerms] {
            set load [$iterm getInst]
            if {[[$iterm getMTerm] getName] eq "D" && [$load findITerm SCD] ne "NULL"} {
                dict set second_stage $inst $load
                lappend second_stages $load
            } elseif {[$iterm isInputSignal] && [regexp {__(buf|inv)_[0-9]+$} [[$load getMaster] getName]]} {
                foreach out [$load getITerms] {
                    if {[$out isOutputSignal] && [$out getNet] ne "NULL"} {
                        lappend nets [$out getNet]
                    }
                }
            }
        }
    }
    if {![dict exists $second_stage $inst]} {
        error "scan stitch: first stage [plain_name $inst] drives no second stage"
    }
}
puts "scan stitch: [dict size $second_stage] synchronizer pairs"

proc units_of {insts} {
    global second_stage second_stages
    set units {}
    foreach inst $insts {
        if {$inst in $second_stages} {
            continue
        }
        if {[dict exists $second_stage $inst]} {
            lappend units [list $inst [dict get $second_stage $inst]]
        } else {
            lappend units [list $inst]
        }
    }
    return $units
}

# Units are laid in an even number of upright lanes, up the first and down
# the next, so a chain starts and ends at the south edge.
proc serpentine {units lanes} {
    set xs [lmap unit $units { lindex [location [lindex $unit 0]] 0 }]
    set x0 [tcl::mathfunc::min {*}$xs]
    set width [expr {[tcl::mathfunc::max {*}$xs] - $x0 + 1.0}]
    set order {}
    for {set lane 0} {$lane < $lanes} {incr lane} {
        set members {}
        foreach unit $units x $xs {
            if {min(int(($x - $x0) / $width * $lanes), $lanes - 1) == $lane} {
                lappend members [list [lindex [location [lindex $unit 0]] 1] $unit]
            }
        }
        set sorted [lsort -real -index 0 [expr {$lane % 2 ? "-decreasing" : "-increasing"}] $members]
        foreach member $sorted {
            lappend order {*}[lindex $member 1]
        }
    }
    return $order
}

proc sort_by_x {units} {
    lsort -real -index 0 [lmap unit $units { list [lindex [location [lindex $unit 0]] 0] $unit }]
}

# chains
# clk_core flops are cut into stripes of equal count from west to east,
# one chain each; the clk_axi flops form their own chain.
set chains {}
set core_units [lmap entry [sort_by_x [units_of [dict get $flops clk_core]]] { lindex $entry 1 }]
set core_count [llength [concat {*}$core_units]]
set per_chain [expr {int(ceil($core_count / double($core_chains)))}]
set stripe {}
set chain 0
foreach unit $core_units {
    lappend stripe $unit
    if {[llength [concat {*}$stripe]] >= $per_chain && $chain < $core_chains - 1} {
        dict set chains $chain [serpentine $stripe 4]
        set stripe {}
        incr chain
    }
}
dict set chains $chain [serpentine $stripe 4]
if {[dict exists $flops clk_axi]} {
    dict set chains $axi_chain [serpentine [units_of [dict get $flops clk_axi]] 2]
}

proc net_of {iterm name} {
    global block
    set net [$iterm getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $block $name]
        $iterm connect $net
    }
    return $net
}

# stitching
# Each scan output gets a buffer of its own, which replaces the tie cell
# that held it low before stitching.
set buffer_master [$db findMaster sky130_fd_sc_hd__buf_2]
dict for {chain order} $chains {
    if {[llength $order] > $max_chain_length} {
        error "scan stitch: chain $chain holds [llength $order] flops"
    }
    set input_port [$block findBTerm "scan_in\[$chain\]"]
    set net [$input_port getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $block "scan_in\[$chain\]"]
        $input_port connect $net
    }
    foreach inst $order {
        [$inst findITerm SCD] connect $net
        set net [net_of [$inst findITerm Q] "[plain_name $inst]_q"]
    }

    set output_port [$block findBTerm "scan_out\[$chain\]"]
    set output_net [$output_port getNet]
    foreach iterm [$output_net getITerms] {
        set tie [$iterm getInst]
        $iterm disconnect
        set used 0
        foreach other [$tie getITerms] {
            if {[$other getNet] ne "NULL" && [[$other getNet] getSigType] eq "SIGNAL"} {
                set used 1
            }
        }
        if {!$used} {
            odb::dbInst_destroy $tie
        }
    }
    set buffer [odb::dbInst_create $block $buffer_master "scan_out_buffer_$chain"]
    [$buffer findITerm A] connect $net
    [$buffer findITerm X] connect $output_net
    lassign [location [lindex $order end]] x y
    $buffer setLocation [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]
    $buffer setPlacementStatus PLACED
    puts "scan stitch: chain $chain, [llength $order] flops"
}
global_connect

save_stage 6_scan_stitch
