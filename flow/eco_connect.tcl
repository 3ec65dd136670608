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

# free spares of the cluster
# A spare is free while its output is open and its inputs are on its kit's
# tie net.
set cluster_pattern $::env(ECO_SPARES)
set spares {}
set cluster_x 0.0
set cluster_y 0.0
foreach name [dict keys $instances $cluster_pattern] {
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
    if {$free} {
        dict lappend spares [regsub {^sky130_fd_sc_hd__} $master ""] $inst
        lassign [center_of $inst] x y
        set cluster_x [expr {$cluster_x + $x}]
        set cluster_y [expr {$cluster_y + $y}]
    }
}
set spare_count [llength [concat {*}[dict values $spares]]]
if {$spare_count == 0} {
    error "eco: no free spare matches $cluster_pattern"
}
set cluster [list [expr {$cluster_x / $spare_count}] [expr {$cluster_y / $spare_count}]]
puts [format "eco: %d free spares round %.1f %.1f um" $spare_count {*}$cluster]

set changed {}
set places {}

proc mark {net} {
    global changed
    dict set changed [$net getName] $net
}

# The loads of a register's output reach the cluster through repair
# buffers, so the cone taps the net of that tree that comes nearest.
proc register_output {name} {
    global cluster
    set nets [list [[instance $name] findITerm Q]]
    set nets [list [[lindex $nets 0] getNet]]
    set best ""
    set best_distance 1e9
    while {[llength $nets]} {
        set nets [lassign $nets net]
        foreach iterm [$net getITerms] {
            set gap [distance [center_of $iterm] $cluster]
            if {$gap < $best_distance} {
                set best $net
                set best_distance $gap
            }
            set master [[$iterm getInst] getMaster]
            if {[$iterm isInputSignal] && [regexp {__buf_[0-9]+$} [$master getName]]} {
                lappend nets [[[$iterm getInst] findITerm X] getNet]
            }
        }
    }
    return $best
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
proc gate {kind name connections {register ""}} {
    global block spares places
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
    set target [list [::tcl::mathop::+ {*}[lmap point $points { lindex $point 0 }]] [::tcl::mathop::+ {*}[lmap point $points { lindex $point 1 }]]]
    set target [lmap value $target { expr {$value / [llength $points]} }]
    if {![dict exists $spares $kind] || [llength [dict get $spares $kind]] == 0} {
        error "eco: no free $kind spare left for $name"
    }
    set candidates [lsort -real -index 0 [lmap inst [dict get $spares $kind] { list [distance [center_of $inst] $target] $inst }]]
    set spare [lindex $candidates 0 1]
    dict set spares $kind [lmap entry [lrange $candidates 1 end] { lindex $entry 1 }]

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
