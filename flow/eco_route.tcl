source flow/settings.tcl
set ::clock_tree_built 1
read_lef $platform/lef/sky130_fd_sc_hd.tlef
read_lef $platform/lef/sky130_fd_sc_hd_merged.lef
foreach macro $macros {
    read_lef build/kit/$macro.lef
}
read_def $layout_dir/eco_connect.def
read_constraints

# The global router cures antennas with bridges and new diodes, and a
# metal-only change may take only the bridges.
set_dont_use [concat $dont_use_cells sky130_fd_sc_hd__diode_*]

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set changed {}
foreach name [split [string trim [read [open $layout_dir/eco_nets.txt]]] \n] {
    dict set changed $name 1
}

# held nets
# Every net that the change leaves alone becomes special, with its wires
# and vias as fixed shapes, so that the router sees them as obstructions
# and moves none of them.
set path [odb::dbWirePath]
set path_shape [odb::dbWirePathShape]
set shapes [odb::dbWireShapeItr]
set shape [odb::dbShape]
proc hold {net} {
    global path path_shape shapes shape
    set wire [$net getWire]
    $net setSpecial
    set special_wire [odb::dbSWire_create $net ROUTED]

    # segments and the router's patches
    # A special box must be even in one direction, so a patch that is odd
    # in both grows by 1 nm, which holds the router a little further off.
    $shapes begin $wire
    while {[$shapes next $shape]} {
        if {![$shape isVia]} {
            set right [$shape xMax]
            if {[$shape getDX] % 2 && [$shape getDY] % 2} {
                incr right
            }
            odb::dbSBox_create $special_wire [$shape getTechLayer] \
                [$shape xMin] [$shape yMin] $right [$shape yMax] NONE
        }
    }

    # vias at the points of their paths
    set paths [odb::dbWirePathItr]
    $paths begin $wire
    while {[$paths getNextPath $path]} {
        while {[$paths getNextShape $path_shape]} {
            set via_shape [odb::dbWirePathShape_shape_get $path_shape]
            if {[$via_shape isVia]} {
                set point [odb::dbWirePathShape_point_get $path_shape]
                set via [$via_shape getTechVia]
                if {$via eq "NULL"} {
                    set via [$via_shape getVia]
                }
                odb::dbSBox_create $special_wire $via [$point getX] [$point getY] NONE
            }
        }
    }
    odb::dbWire_destroy $wire
}

# used spares
# A spare's pins were never routed to, so held wires of other nets can cover
# every access point of a pin that the change now uses. Nets with wires or
# vias on li1 to met2 over a spare whose output the change connects are
# released and routed again with the change.
set spare_boxes {}
foreach inst [$block getInsts] {
    if {![string match $spare_pattern [$inst getName]]} {
        continue
    }
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {[$iterm isOutputSignal] && $net ne "NULL" && [dict exists $changed [$net getName]]} {
            set box [$inst getBBox]
            lappend spare_boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
            break
        }
    }
}
set low_layers {li1 met1 met2}
proc covers_spare {wire} {
    global shapes shape spare_boxes low_layers
    $shapes begin $wire
    while {[$shapes next $shape]} {
        if {[$shape isVia]} {
            set via [$shape getTechVia]
            if {$via eq "NULL"} {
                continue
            }
            set layer [[$via getBottomLayer] getName]
        } else {
            set layer [[$shape getTechLayer] getName]
        }
        if {$layer ni $low_layers} {
            continue
        }
        foreach box $spare_boxes {
            lassign $box x0 y0 x1 y1
            if {[$shape xMax] > $x0 && [$shape xMin] < $x1 && [$shape yMax] > $y0 && [$shape yMin] < $y1} {
                return 1
            }
        }
    }
    return 0
}

set held 0
set released {}
foreach net [$block getNets] {
    if {[$net isSpecial] || [$net getWire] eq "NULL" || [dict exists $changed [$net getName]]} {
        continue
    }
    if {[covers_spare [$net getWire]]} {
        dict set released [$net getName] 1
        continue
    }
    hold $net
    incr held
}
puts "eco route: $held nets held, [dict size $changed] to route, [dict size $released] released over [llength $spare_boxes] used spares"

# free spare diodes
set diodes {}
foreach inst [$block getInsts] {
    if {[string match $spare_pattern [$inst getName]] && [string match *__diode_* [[$inst getMaster] getName]] &&
            [[$inst findITerm DIODE] getNet] eq "NULL"} {
        lappend diodes $inst
    }
}

proc center_of {object} {
    global dbu
    set box [$object getBBox]
    list [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
}

# rounds
# A round routes every net of the change. A short against a held wire at
# an old pin of a changed net means that the held wire takes the only
# access to that pin, so that held net is released and routed again with
# the change. An antenna on a routed net gets the free spare diode nearest
# to the gate that it endangers. Both are recorded.
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $min_clock_layer-$max_routing_layer
set diodes_used {}
for {set round 1} {1} {incr round} {
    foreach name [concat [dict keys $changed] [dict keys $released]] {
        set net [$block findNet $name]
        if {[$net getWire] ne "NULL"} {
            odb::dbWire_destroy [$net getWire]
        }
    }
    global_route
    detailed_route -droute_end_iter $eco_route_iterations \
        -bottom_routing_layer $min_routing_layer -top_routing_layer $max_routing_layer \
        -output_drc $layout_dir/eco_route_drc.rpt -verbose 1
    set antennas [check_antennas -report_file $layout_dir/eco_antennas.rpt]

    # markers on the routed nets, and the held nets in them
    set blocking {}
    set markers 0
    set report [read [open $layout_dir/eco_route_drc.rpt]]
    foreach marker [lrange [split [string map {"violation type: " \x01} $report] \x01] 1 end] {
        set sources {}
        foreach {- source} [regexp -all -inline {net:(\S+)} $marker] {
            lappend sources $source
        }
        set routed 0
        foreach source $sources {
            if {[dict exists $changed $source] || [dict exists $released $source]} {
                set routed 1
            }
        }
        if {!$routed} {
            continue
        }
        incr markers
        foreach source $sources {
            if {![dict exists $changed $source] && ![dict exists $released $source]} {
                dict set blocking $source 1
            }
        }
    }

    # nets over the antenna ratio
    set endangered {}
    foreach {- net_name pin_name} [regexp -all -inline -line {^Net: (\S+)\n\s+Pin:\s+(\S+)} [read [open $layout_dir/eco_antennas.rpt]]] {
        dict set endangered $net_name $pin_name
    }
    puts "eco route: round $round, $markers markers on routed nets, [dict size $blocking] held nets in them, [dict size $endangered] antenna nets"
    if {($markers == 0 && [dict size $endangered] == 0) || $round == $eco_route_rounds} {
        break
    }

    foreach name [dict keys $blocking] {
        set net [$block findNet $name]
        foreach special_wire [$net getSWires] {
            odb::dbSWire_destroy $special_wire
        }
        $net clearSpecial
        dict set released $name 1
        puts "eco route: released $name"
    }
    foreach name [dict keys $endangered] {
        set pin [dict get $endangered $name]
        set gate [$block findInst [string range $pin 0 [expr {[string last / $pin] - 1}]]]
        set target [center_of $gate]
        set candidates [lsort -real -index 0 [lmap diode $diodes {
            lassign [center_of $diode] x y
            list [expr {hypot($x - [lindex $target 0], $y - [lindex $target 1])}] $diode
        }]]
        if {![llength $candidates]} {
            error "eco route: no free spare diode for $name"
        }
        lassign [lindex $candidates 0] distance diode
        set diodes [lmap entry [lrange $candidates 1 end] { lindex $entry 1 }]
        $diode setDoNotTouch 0
        [$diode findITerm DIODE] connect [$block findNet $name]
        $diode setDoNotTouch 1
        lappend diodes_used [$diode getName]
        if {![dict exists $changed $name] && ![dict exists $released $name]} {
            error "eco route: antenna on $name, which the change did not route"
        }
        puts [format "eco route: spare diode %s on %s, %.1f um from %s" [$diode getName] $name $distance $pin]
    }
}

set file [open $layout_dir/eco_released.txt w]
foreach name [dict keys $released] {
    puts $file $name
}
close $file
puts "eco route: [dict size $released] held nets released, [llength $diodes_used] spare diodes used"
write_def $layout_dir/eco_routed.def
