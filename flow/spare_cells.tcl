set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]

proc plain_name {object} {
    string map {\\ ""} [$object getName]
}

proc center_of {inst} {
    global dbu
    set box [$inst getBBox]
    list [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
}

# logic cells by name, before any spare exists
set logic {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master isFiller] || [string match *tapvpwrvgnd* [$master getName]]} {
        continue
    }
    lappend logic [list [plain_name $inst] {*}[center_of $inst]]
}

set low_nets {}
set spare_gates {}
set kit_count 0

# one kit at a point
# Its cells are laid side by side from the point, and legalization later
# puts them on free sites nearby. Every input is tied low by the kit's own
# tie cell, and the flops run on clk_core, held in reset, so that the tree
# builder balances them with the rest. One kit by the AXI slave has its flops
# on clk_axi instead.
proc place_kit {name x y} {
    global block db dbu spare_kit low_nets spare_gates kit_count
    set tie [odb::dbInst_create $block [$db findMaster sky130_fd_sc_hd__conb_1] ${name}_tie]
    set low [odb::dbNet_create $block ${name}_low]
    [$tie findITerm LO] connect $low
    lappend low_nets $low
    lappend spare_gates $tie
    set cells [list $tie]
    foreach {master_name count} $spare_kit {
        set master [$db findMaster $master_name]
        set kind [regsub {^sky130_fd_sc_hd__} $master_name ""]
        for {set index 0} {$index < $count} {incr index} {
            set inst [odb::dbInst_create $block $master ${name}_${kind}_$index]
            lappend cells $inst
            foreach iterm [$inst getITerms] {
                if {![$iterm isInputSignal]} {
                    continue
                }
                if {[[$iterm getMTerm] getName] eq "CLK"} {
                    $iterm connect [$block findNet [expr {$name eq $::spare_axi_kit ? "clk_axi" : "clk_core"}]]
                } elseif {[[$iterm getMTerm] getName] ne "DIODE"} {
                    $iterm connect $low
                }
            }
            if {[$inst findITerm CLK] eq "NULL"} {
                lappend spare_gates $inst
            }
        }
    }
    set left [expr {round($x * $dbu)}]
    foreach inst $cells {
        $inst setLocation $left [expr {round($y * $dbu)}]
        $inst setPlacementStatus PLACED
        set left [expr {$left + [[$inst getMaster] getWidth]}]
    }
    incr kit_count
}

# kits spread over the cells of one part
# The part's cells nearest its median point (the inner half) are cut into
# equal slices from west to east, and each slice takes a kit at its median.
proc spread_kits {prefix patterns kits} {
    global logic
    set members {}
    foreach cell $logic {
        foreach pattern $patterns {
            if {[string match $pattern [lindex $cell 0]]} {
                lappend members [lrange $cell 1 2]
                break
            }
        }
    }
    if {[llength $members] < $kits} {
        error "spare cells: [llength $members] cells match $patterns"
    }
    set xs [lsort -real [lmap member $members { lindex $member 0 }]]
    set ys [lsort -real [lmap member $members { lindex $member 1 }]]
    set middle_x [lindex $xs [expr {[llength $xs] / 2}]]
    set middle_y [lindex $ys [expr {[llength $ys] / 2}]]
    set near [lsort -real -index 0 [lmap member $members {
        list [expr {hypot([lindex $member 0] - $middle_x, [lindex $member 1] - $middle_y)}] {*}$member
    }]]
    set inner [lsort -real -index 1 [lrange $near 0 [expr {max($kits, [llength $near] / 2) - 1}]]]
    set slice [expr {[llength $inner] / double($kits)}]
    for {set kit 0} {$kit < $kits} {incr kit} {
        set part [lsort -real -index 2 [lrange $inner [expr {int($kit * $slice)}] [expr {int(($kit + 1) * $slice) - 1}]]]
        set point [lindex $part [expr {[llength $part] / 2}]]
        place_kit ${prefix}_$kit [lindex $point 1] [lindex $point 2]
    }
    puts [format "spare cells: %d kits for %s round %.0f %.0f um" $kits $prefix $middle_x $middle_y]
}

# control clusters
foreach {prefix kits patterns} $spare_clusters {
    spread_kits $prefix $patterns $kits
}

# kits in proportion to the logic
# Each tile of the core gets a kit for every spare_cells_per_kit logic cells
# in it, rounded, at the median of those cells.
set core [$block getCoreArea]
set tiles {}
foreach cell $logic {
    lassign $cell name x y
    set key [list [expr {int(($x - [$core xMin] / double($dbu)) / $spare_tile)}] [expr {int(($y - [$core yMin] / double($dbu)) / $spare_tile)}]]
    dict lappend tiles $key [list $x $y]
}
foreach key [lsort [dict keys $tiles]] {
    set members [dict get $tiles $key]
    set kits [expr {int(round([llength $members] / double($spare_cells_per_kit)))}]
    if {$kits == 0} {
        continue
    }
    set by_x [lsort -real -index 0 $members]
    set band [expr {[llength $by_x] / double($kits)}]
    for {set kit 0} {$kit < $kits} {incr kit} {
        set part [lsort -real -index 1 [lrange $by_x [expr {int($kit * $band)}] [expr {int(($kit + 1) * $band) - 1}]]]
        set point [lindex $part [expr {[llength $part] / 2}]]
        place_kit spare_tile_[join $key _]_$kit {*}$point
    }
}

# Repair must neither buffer the tie nets nor size or remove a spare gate.
foreach net $low_nets {
    set_dont_touch [get_nets [$net getName]]
}
foreach inst $spare_gates {
    set_dont_touch [get_cells [plain_name $inst]]
}
puts "spare cells: $kit_count kits"
