source flow/settings.tcl
set base_dir $::env(ECO_BASE_DIR)
read_db $base_dir/final.odb
read_constraints

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

proc plain_name {object} {
    string map {\\ ""} [$object getName]
}

proc center_of {object} {
    global dbu
    set box [$object getBBox]
    list [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
}

proc distance {a b} {
    expr {hypot([lindex $a 0] - [lindex $b 0], [lindex $a 1] - [lindex $b 1])}
}

set instances {}
foreach inst [$block getInsts] {
    dict set instances [plain_name $inst] $inst
}

proc instance {name} {
    global instances
    if {![dict exists $instances $name]} {
        error "eco: no instance $name"
    }
    dict get $instances $name
}

# free spares
# A spare is free while its output is open and its inputs are on its kit's
# tie net. The cone's gates go to the free spares nearest their inputs, which
# are those of the cluster round the changed logic, and those near a distant
# tap when a long wire must be driven from there.
set cluster_pattern $::env(ECO_SPARES)
set spares {}
set cluster_x 0.0
set cluster_y 0.0
set cluster_count 0
foreach name [dict keys $instances $spare_pattern] {
    set inst [dict get $instances $name]
    set master [[$inst getMaster] getName]
    if {[string match *conb_1 $master] || [string match *diode* $master] || [$inst findITerm CLK] ne "NULL"} {
        continue
    }
    set free 1
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
            set free 0
        }
        if {[$iterm isInputSignal] && ([$iterm getNet] eq "NULL" || ![string match *_low [[$iterm getNet] getName]])} {
            set free 0
        }
    }
    if {!$free} {
        continue
    }
    dict lappend spares [regsub {^sky130_fd_sc_hd__} $master ""] $inst
    if {[string match $cluster_pattern $name]} {
        lassign [center_of $inst] x y
        set cluster_x [expr {$cluster_x + $x}]
        set cluster_y [expr {$cluster_y + $y}]
        incr cluster_count
    }
}
if {$cluster_count == 0} {
    error "eco: no free spare matches $cluster_pattern"
}
set cluster [list [expr {$cluster_x / $cluster_count}] [expr {$cluster_y / $cluster_count}]]
puts [format "eco: %d free spares in the cluster round %.1f %.1f um" $cluster_count {*}$cluster]

set changed {}
set places {}

proc mark {net} {
    global changed
    dict set changed [$net getName] $net
}

# The loads of a register's output reach the cluster through repair buffers
# and inverters, so the cone taps the net of that tree that comes nearest,
# for each polarity.
proc register_taps {name} {
    global cluster
    set best [dict create 0 [list "" 1e9] 1 [list "" 1e9]]
    set queue [list [list [[[instance $name] findITerm Q] getNet] 0]]
    set seen {}
    while {[llength $queue]} {
        set queue [lassign $queue entry]
        lassign $entry net inverted
        if {[dict exists $seen [$net getName]]} {
            continue
        }
        dict set seen [$net getName] 1
        # a net of a size-1 repair cell has no load to spare
        set weak 0
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal] && [regexp {__(inv|buf)_1$} [[[$iterm getInst] getMaster] getName]]} {
                set weak 1
            }
        }
        foreach iterm [$net getITerms] {
            set gap [distance [center_of $iterm] $cluster]
            if {!$weak && $gap < [lindex [dict get $best $inverted] 1]} {
                dict set best $inverted [list $net $gap]
            }
            set master [[[$iterm getInst] getMaster] getName]
            if {![$iterm isInputSignal]} {
                continue
            }
            if {[regexp {__buf_[0-9]+$} $master]} {
                lappend queue [list [[[$iterm getInst] findITerm X] getNet] $inverted]
            } elseif {[regexp {__inv_[0-9]+$} $master]} {
                lappend queue [list [[[$iterm getInst] findITerm Y] getNet] [expr {!$inverted}]]
            }
        }
    }
    return $best
}

proc register_output {name} {
    lindex [dict get [register_taps $name] 0] 0
}

# the inverted output of a register, as a reference for gate
# An inverted copy within reach of the cluster is tapped as it is. Otherwise
# a chain of spare inverters of drive 4 runs from the nearest copy to the
# cluster, the first beside the tap and the rest evenly along the way, so
# that none drives more than eco_drive_reach of wire. The chain starts on the
# copy that needs the fewest inverters for the right polarity.
proc inverted {name register} {
    global places cluster eco_tap_reach eco_drive_reach spare_pattern
    set taps [register_taps $register]
    set best {}
    foreach polarity {1 0} {
        lassign [dict get $taps $polarity] net gap
        if {$net eq ""} {
            continue
        }
        set count [expr {$gap <= $eco_tap_reach ? 0 : int(ceil($gap / $eco_drive_reach))}]
        if {($polarity + $count) % 2 == 0} {
            incr count
        }
        if {$best eq "" || $count < [lindex $best 0] || ($count == [lindex $best 0] && $gap < [lindex $best 2])} {
            set best [list $count $net $gap]
        }
    }
    lassign $best count net gap
    set reference [list net [$net getName]]
    if {$count == 0} {
        dict set places [$net getName] [center_of_net $net]
        puts [format "eco: %-24s tapped on %s, %.0f um from the cluster" $name [$net getName] $gap]
        return $reference
    }
    lassign [center_of_net $net] tap_x tap_y
    lassign $cluster cluster_x cluster_y
    for {set stage 1} {$stage <= $count} {incr stage} {
        set share [expr {($stage - 1) / double($count)}]
        set point [list [expr {$tap_x + $share * ($cluster_x - $tap_x)}] [expr {$tap_y + $share * ($cluster_y - $tap_y)}]]
        set stage_name [expr {$stage == $count ? $name : "${name}_stage_$stage"}]
        gate inv_4 $stage_name [list A $reference] "" $point $spare_pattern
        set reference [list new $stage_name]
    }
    return $reference
}

proc source_net {reference} {
    global block places
    lassign $reference kind name
    switch $kind {
        q {
            set net [register_output $name]
            dict set places [$net getName] [center_of_net $net]
            return $net
        }
        d {
            set net [[[instance $name] findITerm D] getNet]
            foreach iterm [$net getITerms] {
                if {[$iterm isOutputSignal]} {
                    dict set places [$net getName] [center_of $iterm]
                }
            }
            return $net
        }
        net {
            set net [$block findNet $name]
            if {![dict exists $places $name]} {
                dict set places $name [center_of_net $net]
            }
            return $net
        }
        new {
            set net [$block findNet eco_$name]
            if {$net eq "NULL"} {
                error "eco: net eco_$name is used before its gate"
            }
            return $net
        }
    }
    error "eco: unknown source $reference"
}

# the nearest pin of a net to the cluster
proc center_of_net {net} {
    global cluster
    set best ""
    foreach iterm [$net getITerms] {
        set point [center_of $iterm]
        if {$best eq "" || [distance $point $cluster] < [distance $best $cluster]} {
            set best $point
        }
    }
    return $best
}

# one gate of the cone on the free spare of its kind nearest to its inputs
# and to the register that it feeds, if one is given
proc gate {kind name connections {register ""} {at ""} {pool ""}} {
    global block spares places cluster_pattern
    if {$pool eq ""} {
        set pool $cluster_pattern
    }
    set inputs {}
    set points {}
    foreach {pin reference} $connections {
        set net [source_net $reference]
        lappend inputs $pin $net
        lappend points [dict get $places [$net getName]]
    }
    if {$register ne ""} {
        lappend points [center_of [[instance $register] findITerm D]]
    }
    if {$at ne ""} {
        set points [list $at]
    }
    set target [list [::tcl::mathop::+ {*}[lmap point $points { lindex $point 0 }]] [::tcl::mathop::+ {*}[lmap point $points { lindex $point 1 }]]]
    set target [lmap value $target { expr {$value / [llength $points]} }]
    if {![dict exists $spares $kind] || [llength [dict get $spares $kind]] == 0} {
        error "eco: no free $kind spare left for $name"
    }
    set candidates [lsort -real -index 0 [lmap inst [dict get $spares $kind] {
        expr {[string match $pool [$inst getName]] ? [list [distance [center_of $inst] $target] $inst] : [continue]}
    }]]
    if {[llength $candidates] == 0} {
        error "eco: no free $kind spare matches $pool for $name"
    }
    set spare [lindex $candidates 0 1]
    dict set spares $kind [lsearch -all -inline -not -exact [dict get $spares $kind] $spare]

    # the spare and its tie net are kept from repair, and stay so once used
    $spare setDoNotTouch 0
    foreach {pin net} $inputs {
        set iterm [$spare findITerm $pin]
        set tie [$iterm getNet]
        mark $tie
        $tie setDoNotTouch 0
        $iterm disconnect
        $tie setDoNotTouch 1
        $iterm connect $net
        mark $net
    }
    set output [odb::dbNet_create $block eco_$name]
    foreach iterm [$spare getITerms] {
        if {[$iterm isOutputSignal]} {
            $iterm connect $output
        }
    }
    mark $output
    $spare setDoNotTouch 1
    dict set places eco_$name [center_of $spare]
    puts [format "eco: %-24s %-10s %s at %.1f %.1f um" $name $kind [plain_name $spare] {*}[center_of $spare]]
}

# a register's data input moved to a cone output
proc rewire {register reference} {
    set iterm [[instance $register] findITerm D]
    mark [$iterm getNet]
    $iterm disconnect
    set net [source_net $reference]
    $iterm connect $net
    mark $net
    puts "eco: $register D from [$net getName]"
}

source $::env(ECO_CONE)

# Every changed net loses its old wiring and is routed again. Nothing else
# is touched.
set eco_dir $layout_dir
set names [open $eco_dir/eco_nets.txt w]
foreach name [lsort [dict keys $changed]] {
    set net [dict get $changed $name]
    if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
    }
    puts $names $name
}
close $names
puts "eco: [dict size $changed] changed nets"

write_def $eco_dir/eco_connect.def
write_verilog -remove_cells {sky130_fd_sc_hd__tapvpwrvgnd_1 sky130_fd_sc_hd__decap_* sky130_fd_sc_hd__fill_*} $eco_dir/eco_connect.v
