source flow/settings.tcl
set base_dir $::env(ECO_BASE_DIR)
read_db $base_dir/final.odb
set_dont_use $dont_use_cells
read_constraints
source $::env(ECO_UNITS)
set ::clock_tree_built 1

set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# The global router follows the edits, so that only the nets that they
# touch get new routes.
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $min_clock_layer-$max_routing_layer
global_route -start_incremental

add_global_connection -net VDD -pin_pattern {^VPWR$} -power
add_global_connection -net VDD -pin_pattern {^VPB$}
add_global_connection -net VSS -pin_pattern {^VGND$} -ground
add_global_connection -net VSS -pin_pattern {^VNB$}

proc plain_name {object} {
    string map {\\ ""} [$object getName]
}

# names as the database keeps them, brackets escaped
proc db_name {plain} {
    string map [list "\[" "\\\[" "\]" "\\\]"] $plain
}

proc center_of {object} {
    global dbu
    set box [$object getBBox]
    list [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
}

proc distance {a b} {
    expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}
}

proc mean_point {points} {
    set x 0.0
    set y 0.0
    foreach point $points {
        set x [expr {$x + [lindex $point 0]}]
        set y [expr {$y + [lindex $point 1]}]
    }
    list [expr {$x / [llength $points]}] [expr {$y / [llength $points]}]
}

proc is_fill {inst} {
    global fill_cells
    set master [[$inst getMaster] getName]
    foreach pattern $fill_cells {
        if {[string match $pattern $master]} {
            return 1
        }
    }
    return 0
}

# start cells and registers by their RTL names
set start_insts {}
set start_status {}
set registers {}
foreach inst [$block getInsts] {
    if {[is_fill $inst]} {
        continue
    }
    set name [plain_name $inst]
    dict set start_insts $name $inst
    dict set start_status $name [$inst getPlacementStatus]
    if {[regexp {^(.*)\$_[A-Z0-9_]+$} $name -> register]} {
        dict set registers $register $inst
    }
}
set start_nets {}
foreach net [$block getNets] {
    dict set start_nets [$net getName] 1
}
puts "eco: [dict size $start_insts] start cells, [dict size $registers] registers"

proc register {name} {
    global registers
    if {![dict exists $registers $name]} {
        error "eco: no register $name"
    }
    dict get $registers $name
}

proc instance {name} {
    global start_insts
    if {![dict exists $start_insts $name]} {
        error "eco: no instance $name"
    }
    dict get $start_insts $name
}

proc pin_net {inst pin} {
    set net [[$inst findITerm $pin] getNet]
    if {$net eq "NULL"} {
        error "eco: [plain_name $inst]/$pin is open"
    }
    return $net
}

set changed {}
proc mark {net} {
    global changed
    dict set changed [$net getName] $net
}

# move one load pin to another net
proc move_load {iterm net} {
    mark [$iterm getNet]
    $iterm disconnect
    $iterm connect $net
    mark $net
}

# units
# Every cell of a unit goes in under the unit's prefix, on the unit's
# anchor for now. Register masters become their scan twins.
set new_insts {}
set new_names {}
set new_flops {}
proc add_unit {type prefix bindings anchor} {
    global block db unit_ports unit_cells new_insts new_names new_flops dbu
    set nets {}
    foreach {port direction bits} $unit_ports($type) {
        set keys [list $port]
        if {$bits ne "-"} {
            lassign $bits low high
            set keys {}
            for {set bit $low} {$bit <= $high} {incr bit} {
                lappend keys "$port\[$bit\]"
            }
        }
        foreach key $keys {
            if {[dict exists $bindings $key]} {
                dict set nets $key [dict get $bindings $key]
            } elseif {$direction eq "input"} {
                error "eco: $type $prefix leaves input $key open"
            }
        }
    }
    lassign $anchor x y
    foreach cell $unit_cells($type) {
        lassign $cell name master pins
        set flop [regsub {__dfrtp_} $master {__sdfrtp_}]
        set inst_name [db_name "$prefix$name"]
        set inst [odb::dbInst_create $block [$db findMaster $flop] $inst_name]
        if {$inst eq "NULL"} {
            error "eco: cannot add $inst_name ($flop)"
        }
        $inst setLocation [expr {int($x * $dbu)}] [expr {int($y * $dbu)}]
        $inst setPlacementStatus PLACED
        lappend new_insts $inst
        dict set new_names [$inst getName] 1
        if {$flop ne $master} {
            lappend new_flops $inst
        }
        foreach {pin net_name} $pins {
            if {![dict exists $nets $net_name]} {
                set net [odb::dbNet_create $block [db_name "$prefix$net_name"]]
                if {$net eq "NULL"} {
                    error "eco: cannot add net $prefix$net_name"
                }
                dict set nets $net_name $net
            }
            set net [dict get $nets $net_name]
            if {$net eq "open"} {
                continue
            }
            [$inst findITerm $pin] connect $net
            mark $net
        }
    }
    return $nets
}

# Clock, reset and scan enable are joined after placement.
set clock_placeholder open
set reset_placeholder open

# register file
set regfile_bindings [dict create clk $clock_placeholder rst_n $reset_placeholder \
    reg_write [pin_net [register u_regfile.reg_write] Q] \
    write_strobe [pin_net [register {u_regfile.write_strobe[0]}] Q] \
    old_error [pin_net [register u_regfile.ack_error] D]]
for {set bit 0} {$bit < 3} {incr bit} {
    dict set regfile_bindings "state\[$bit\]" [pin_net [register "u_regfile.state\[$bit\]"] Q]
}
for {set bit 2} {$bit < 16} {incr bit} {
    dict set regfile_bindings "reg_addr\[$bit\]" [pin_net [register "u_regfile.reg_addr\[$bit\]"] Q]
}
set anchors {}
for {set bit 0} {$bit < 4} {incr bit} {
    dict set regfile_bindings "reg_wdata\[$bit\]" [pin_net [register "u_regfile.reg_wdata\[$bit\]"] Q]
    dict set regfile_bindings "old_rdata\[$bit\]" [pin_net [register "u_regfile.ack_rdata\[$bit\]"] D]
    lappend anchors [center_of [register "u_regfile.ack_rdata\[$bit\]"]]
}
set regfile_nets [add_unit tdc_dead_regfile_unit u_regfile. $regfile_bindings [mean_point $anchors]]
for {set bit 0} {$bit < 4} {incr bit} {
    move_load [[register "u_regfile.ack_rdata\[$bit\]"] findITerm D] [dict get $regfile_nets "new_rdata\[$bit\]"]
}
move_load [[register u_regfile.ack_error] findITerm D] [dict get $regfile_nets new_error]
puts "eco: register file unit at [format {%.1f %.1f} {*}[mean_point $anchors]] um"

# lanes
# The taken strobe takes every load of the lane's strobe-and-enable net,
# the capture clock gate and the captured flag (through its hold buffer
# where it has one).
set ignored {}
for {set lane 0} {$lane < 16} {incr lane} {
    set gate [instance "lanes\[$lane\].u_lane.u_capture_gate.u_cell"]
    set request [pin_net $gate GATE]
    set loads [lmap iterm [$request getITerms] { expr {[$iterm isInputSignal] ? $iterm : [continue]} }]
    set bindings [dict create clk $clock_placeholder rst_n $reset_placeholder request $request]
    for {set bit 0} {$bit < 4} {incr bit} {
        dict set bindings "dead_cycles\[$bit\]" [dict get $regfile_nets "dead_cycles\[$bit\]"]
    }
    set anchor [center_of [register "lanes\[$lane\].u_lane.captured"]]
    set nets [add_unit tdc_dead_lane_unit "lanes\[$lane\].u_lane.windows\[0\].u_window." $bindings $anchor]
    foreach iterm $loads {
        move_load $iterm [dict get $nets taken]
    }
    lappend ignored [dict get $nets ignored]
    puts "eco: lane $lane unit at [format {%.1f %.1f} {*}$anchor] um, [llength $loads] loads taken over from [$request getName]"
}

# groups
# The low half of the answer register and the read error get the new
# index ahead of their flops' data pins.
for {set group 0} {$group < 4} {incr group} {
    set prefix "groups\[$group\].u_group."
    set bindings [dict create clk $clock_placeholder rst_n $reset_placeholder \
        request_valid [pin_net [register ${prefix}request_valid] Q] \
        request_write [pin_net [register ${prefix}request_write] Q] \
        request_window [pin_net [register ${prefix}request_window] Q] \
        old_read_error [pin_net [register ${prefix}read_error] D]]
    for {set bit 0} {$bit < 6} {incr bit} {
        dict set bindings "request_offset\[$bit\]" [pin_net [register "${prefix}request_offset\[$bit\]"] Q]
    }
    for {set channel 0} {$channel < 4} {incr channel} {
        dict set bindings "ignored\[$channel\]" [lindex $ignored [expr {4 * $group + $channel}]]
    }
    set anchors {}
    for {set bit 0} {$bit < 16} {incr bit} {
        set flop [register "${prefix}reg_rdata\[$bit\]"]
        dict set bindings "old_rdata\[$bit\]" [pin_net $flop D]
        lappend anchors [center_of $flop]
    }
    set nets [add_unit tdc_dead_group_unit $prefix $bindings [mean_point $anchors]]
    for {set bit 0} {$bit < 16} {incr bit} {
        move_load [[register "${prefix}reg_rdata\[$bit\]"] findITerm D] [dict get $nets "new_rdata\[$bit\]"]
    }
    move_load [[register ${prefix}read_error] findITerm D] [dict get $nets new_read_error]
    puts "eco: group $group unit at [format {%.1f %.1f} {*}[mean_point $anchors]] um"
}
puts "eco: [llength $new_insts] cells added, [llength $new_flops] of them registers"

# placement
# Fill and decap cells leave the rows, every start cell is locked, and the
# new cells are legalized into the free sites round their anchors. The fill
# that no new cell overlaps goes back under its own name afterwards.
set fill {}
foreach inst [$block getInsts] {
    if {[is_fill $inst]} {
        lassign [$inst getLocation] x y
        lappend fill [list [$inst getName] [[$inst getMaster] getName] $x $y [$inst getOrient]]
        odb::dbInst_destroy $inst
    }
}
puts "eco: [llength $fill] fill cells lifted"
foreach inst [dict values $start_insts] {
    $inst setPlacementStatus LOCKED
}
# The new cells spread from their anchors by a global placement of their
# own, in which every start cell is fixed, so that they settle where the
# rows and the routing have room.
# Clock nets into clock gates and macros carry the pins nearest the slew
# limit.
proc sensitive_clock {net} {
    if {[$net getSigType] ne "CLOCK" || [$net getWire] eq "NULL"} {
        return 0
    }
    foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        if {[$iterm isInputSignal] && ([$inst findITerm GATE] ne "NULL" || [[$inst getMaster] getType] eq "BLOCK")} {
            return 1
        }
    }
    return 0
}

# new cells by rows of 20 um, each box widened by 2 um
proc new_cell_boxes {} {
    global block start_insts dbu
    set boxes {}
    foreach inst [$block getInsts] {
        if {![dict exists $start_insts [plain_name $inst]] && ![is_fill $inst]} {
            set box [$inst getBBox]
            set row [expr {[$box yMin] / (20 * $dbu)}]
            dict lappend boxes $row [list [expr {[$box xMin] - 2 * $dbu}] [expr {[$box yMin] - 2 * $dbu}] \
                [expr {[$box xMax] + 2 * $dbu}] [expr {[$box yMax] + 2 * $dbu}]]
        }
    }
    return $boxes
}

proc near_new_cell {net} {
    global new_boxes dbu
    set shapes [odb::dbWireShapeItr]
    set shape [odb::dbShape]
    $shapes begin [$net getWire]
    while {[$shapes next $shape]} {
        set layer [$shape getTechLayer]
        if {$layer eq "NULL" || [$layer getName] ni {li1 met1 met2}} {
            continue
        }
        set low [expr {([$shape yMin] - 2 * $dbu) / (20 * $dbu) - 1}]
        set high [expr {([$shape yMax] + 2 * $dbu) / (20 * $dbu) + 1}]
        for {set row $low} {$row <= $high} {incr row} {
            if {![dict exists $new_boxes $row]} {
                continue
            }
            foreach box [dict get $new_boxes $row] {
                lassign $box x0 y0 x1 y1
                if {[$shape xMax] >= $x0 && [$shape xMin] <= $x1 && [$shape yMax] >= $y0 && [$shape yMin] <= $y1} {
                    return 1
                }
            }
        }
    }
    return 0
}

# The lanes' cells stay at their anchors, beside the lane's captured flag,
# whose leaf their flops join.
set held_units {}
foreach inst $new_insts {
    if {[string match {lanes\\\[*} [$inst getName]]} {
        $inst setPlacementStatus FIRM
        lappend held_units $inst
    }
}

set eco_density 0.5
global_placement -skip_initial_place -routability_driven -density $eco_density
foreach inst $held_units {
    $inst setPlacementStatus PLACED
}
set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1
detailed_placement

# clock wires kept clear
# A clock net into a clock gate or macro that passes within 2 um of a new
# cell on the lower layers would have to be rerouted (see the routing
# below). Routed round new cells, the leaf of groups[1]'s table write gate
# came out 35 um longer and over the slew limit, and the net into group
# 0's FIFO read gate over it too, so blockages along the lower-layer wires
# of every such net, 3 um wide on each side, keep the new cells, the leaf
# buffers and the repair's cells clear of them in every legalization from
# here to the routing, and the nets keep their wires. A cell at the edge of
# a 2 um blockage still counted as passing the net.
# Fixed start cells lie under the blockages, which the placement check
# refuses, so the blockages stand only while the legalizer runs.
set clock_keepouts {}
foreach net [$block getNets] {
    if {[dict exists $changed [$net getName]] || ![sensitive_clock $net]} {
        continue
    }
    set shapes [odb::dbWireShapeItr]
    set shape [odb::dbShape]
    $shapes begin [$net getWire]
    while {[$shapes next $shape]} {
        set layer [$shape getTechLayer]
        if {$layer eq "NULL" || [$layer getName] ni {li1 met1 met2}} {
            continue
        }
        lappend clock_keepouts [list [expr {[$shape xMin] - 3 * $dbu}] [expr {[$shape yMin] - 3 * $dbu}] \
            [expr {[$shape xMax] + 3 * $dbu}] [expr {[$shape yMax] + 3 * $dbu}]]
    }
}
puts "eco: [llength $clock_keepouts] blockages along the lower-layer wires of clock nets into gates and macros"
proc legalize {} {
    global block clock_keepouts
    set blockages [lmap box $clock_keepouts { odb::dbBlockage_create $block {*}$box }]
    detailed_placement
    foreach blockage $blockages {
        odb::dbBlockage_destroy $blockage
    }
    check_placement -verbose
}
legalize

# clock leaves
# The new flops hang on leaf buffers of their own, so that no existing
# leaf gains loads, which broke the clock-pin slew. A lane's window flops
# are port registers: they hang on a copy of the leaf of the lane's
# captured flag, on that leaf's input net and beside it, one copy a lane,
# and arrive with that leaf's flops. The counters of the groups and the
# register file are split into compact clusters of at most
# eco_leaf_loads, each on a buffer among its flops, driven by a trunk
# beside the driver of the nearest free leaf buffer of the ungated clk_core
# (one that reaches it through buffers and inverters only), on that
# driver's input net (below). Each such net gains a load or two and almost
# no wire.
set eco_leaf_loads 12
proc driver_of {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return $iterm
        }
    }
    return NULL
}
set root_of {}
proc free_root {net} {
    global root_of
    set name [$net getName]
    if {[dict exists $root_of $name]} {
        return [dict get $root_of $name]
    }
    set root ""
    foreach bterm [$net getBTerms] {
        set root [$bterm getName]
    }
    if {$root eq ""} {
        set driver [driver_of $net]
        if {$driver ne "NULL"} {
            set inst [$driver getInst]
            if {[regexp {__(clk)?(buf|inv)_[0-9]+$} [[$inst getMaster] getName]]} {
                set root [free_root [[$inst findITerm A] getNet]]
            } else {
                set root gated
            }
        }
    }
    dict set root_of $name $root
    return $root
}
# the clock port behind a clock pin, through gates too
proc clock_port {net} {
    while {$net ne "NULL"} {
        foreach bterm [$net getBTerms] {
            return [$bterm getName]
        }
        set driver [driver_of $net]
        if {$driver eq "NULL"} {
            return ""
        }
        set inst [$driver getInst]
        set input [$inst findITerm CLK]
        if {$input eq "NULL"} {
            set input [$inst findITerm A]
        }
        if {$input eq "NULL"} {
            return ""
        }
        set net [$input getNet]
    }
    return ""
}
set leaf_buffers {}
foreach inst [dict values $start_insts] {
    if {[$inst findITerm CLK] eq "NULL"} {
        continue
    }
    set net [[$inst findITerm CLK] getNet]
    if {$net eq "NULL" || [free_root $net] ne "clk_core"} {
        continue
    }
    set driver [driver_of $net]
    if {$driver ne "NULL" && [[$driver getInst] findITerm X] ne "NULL"} {
        dict set leaf_buffers [[$driver getInst] getName] [$driver getInst]
    }
}

# The counters take no leaf whose input net, or the input net of whose
# driver, also feeds clock gates, whose clock pins lie near the slew
# limit, straight or through a sibling buffer.
# A parent that gains a load is routed again in full, which took the net
# into groups[1]'s table write gate 35 um longer and over the limit.
proc feeds_gates {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal] && [[$iterm getInst] findITerm GATE] ne "NULL"} {
            return 1
        }
    }
    return 0
}
set counter_leaves {}
proc near_gates {net} {
    if {[sensitive_clock $net]} {
        return 1
    }
    foreach iterm [$net getITerms] {
        set output [[$iterm getInst] findITerm X]
        if {[$iterm isInputSignal] && $output ne "NULL" && [$output getNet] ne "NULL" && [feeds_gates [$output getNet]]} {
            return 1
        }
    }
    return 0
}
# The trunk hangs on the input net of the leaf's driver, which is held to
# the same rule: on a net next to group 3's request gate it took that
# gate's pin to 189 ps.
dict for {name buffer} $leaf_buffers {
    set parent [[$buffer findITerm A] getNet]
    if {[near_gates $parent]} {
        continue
    }
    set driver [driver_of $parent]
    if {$driver eq "NULL" || [[$driver getInst] findITerm A] eq "NULL"} {
        continue
    }
    set source [[[$driver getInst] findITerm A] getNet]
    if {$source eq "NULL" || [near_gates $source]} {
        continue
    }
    dict set counter_leaves $name $buffer
}
puts "eco: [dict size $leaf_buffers] free clk_core leaf buffers, [dict size $counter_leaves] away from clock gates"

# A counter unit's flops are halved across the longer side of their own
# box until each part holds at most eco_leaf_loads within a box of at most
# eco_leaf_span of width and height together. Slices of a whole unit along
# its longer side spanned up to 330 um across it, since group 1's counters
# lie scattered along a channel.
set eco_leaf_span 80.0
proc bisect {flops} {
    global eco_leaf_loads eco_leaf_span
    set xs [lmap flop $flops { lindex [center_of $flop] 0 }]
    set ys [lmap flop $flops { lindex [center_of $flop] 1 }]
    set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
    set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
    if {[llength $flops] < 2 || ([llength $flops] <= $eco_leaf_loads && $width + $height <= $eco_leaf_span)} {
        return [list $flops]
    }
    set axis [expr {$width > $height ? 0 : 1}]
    set sorted [lmap entry [lsort -real -index 1 [lmap flop $flops { list $flop [lindex [center_of $flop] $axis] }]] { lindex $entry 0 }]
    set half [expr {[llength $sorted] / 2}]
    concat [bisect [lrange $sorted 0 [expr {$half - 1}]]] [bisect [lrange $sorted $half end]]
}
set unit_flops {}
foreach flop $new_flops {
    regexp {^(groups\[\d\]|lanes\[\d+\]|u_regfile)} [plain_name $flop] -> unit
    dict lappend unit_flops $unit $flop
}
set clusters {}
set file [open $layout_dir/eco_leaves.txt w]
dict for {unit flops} $unit_flops {
    if {[regexp {^lanes} $unit]} {
        set net [pin_net [register "$unit.u_lane.captured"] CLK]
        set sibling [[driver_of $net] getInst]
        if {[free_root $net] ne "clk_core" || [$sibling findITerm X] eq "NULL"} {
            error "eco: the captured flag of $unit is not on a free leaf buffer"
        }
        lappend clusters [list $unit $flops $sibling]
        continue
    }
    foreach part [bisect $flops] {
        lappend clusters [list $unit $part ""]
    }
}
# Each counter cluster takes a buffer of its own at its flops' middle,
# driven by a trunk in place of the nearest leaf buffer's driver (below);
# the clusters of one leaf's input net share a trunk, up to
# eco_trunk_loads of them. The driver's input net then gains one small
# input per trunk, and the wires to the flops carry buffer inputs only. Copies of
# the leaf beside it, one per cluster, left the flops of group 1's
# counters, up to 250 um away, over the clock-pin slew limit, and five
# copies on one parent net took it to 0.45 ns of slew at tt.
set eco_trunk_loads 6
set eco_trunk_master sky130_fd_sc_hd__clkbuf_16
set eco_trunk_inverter sky130_fd_sc_hd__clkinv_16
set eco_far_master sky130_fd_sc_hd__clkbuf_8
# The trunk stands in for the leaf's driver, beside it and on its input
# net, so that the cluster's flops pass as many stages as the leaf's: a
# trunk on the leaf's own input net put group 2's counters 0.71 ns after
# the mean arrival of the port registers at ss_100C_1v60. An inverting
# driver takes an inverting trunk.
proc trunk_tap {net} {
    global eco_trunk_master eco_trunk_inverter
    set driver [driver_of $net]
    if {$driver ne "NULL"} {
        set inst [$driver getInst]
        set master [[$inst getMaster] getName]
        if {[$inst findITerm A] ne "NULL" && [regexp {__(clk)?buf_[0-9]+$} $master]} {
            return [list [[$inst findITerm A] getNet] $eco_trunk_master [$inst getLocation]]
        }
        if {[$inst findITerm A] ne "NULL" && [regexp {__(clk)?inv_[0-9]+$} $master]} {
            return [list [[$inst findITerm A] getNet] $eco_trunk_inverter [$inst getLocation]]
        }
    }
    error "eco: the driver of [$net getName] is no buffer or inverter"
}
proc new_clock_buffer {master name input location} {
    global block new_insts new_names dbu
    set buffer [odb::dbInst_create $block $master $name]
    lassign $location x y
    $buffer setLocation [expr {int($x)}] [expr {int($y)}]
    $buffer setPlacementStatus PLACED
    lappend new_insts $buffer
    dict set new_names $name 1
    [$buffer findITerm A] connect $input
    set output [odb::dbNet_create $block ${name}_clk]
    $output setSigType CLOCK
    set pin [$buffer findITerm X]
    if {$pin eq "NULL"} {
        set pin [$buffer findITerm Y]
    }
    $pin connect $output
    mark $input
    mark $output
    return $output
}
set leaf_index 0
set trunk_index 0
set trunks {}
set trunk_use {}
set parents {}
foreach cluster $clusters {
    lassign $cluster unit flops sibling
    set point [mean_point [lmap flop $flops { center_of $flop }]]
    set counter [expr {$sibling eq ""}]
    if {$counter} {
        set best ""
        foreach buffer [dict values $counter_leaves] {
            set gap [distance [center_of $buffer] $point]
            if {$best eq "" || $gap < [lindex $best 1]} {
                set best [list $buffer $gap]
            }
        }
        lassign $best sibling gap
    } else {
        set gap [distance [center_of $sibling] $point]
    }
    set input [[$sibling findITerm A] getNet]
    set name eco_clock_leaf_$leaf_index
    if {$counter} {
        set key [$input getName]
        set slot [expr {[dict exists $trunk_use $key] ? [dict get $trunk_use $key] : 0}]
        set trunk_key "$key/[expr {$slot / $eco_trunk_loads}]"
        dict incr trunk_use $key
        if {![dict exists $trunks $trunk_key]} {
            set trunk_name eco_clock_trunk_$trunk_index
            lassign [trunk_tap $input] source master location
            dict set trunks $trunk_key [new_clock_buffer [$db findMaster $master] $trunk_name $source $location]
            dict incr parents [$source getName]
            incr trunk_index
        }
        set x [expr {int([lindex $point 0] * $dbu)}]
        set y [expr {int([lindex $point 1] * $dbu)}]
        set output [new_clock_buffer [$db findMaster $eco_far_master] $name [dict get $trunks $trunk_key] [list $x $y]]
        set master $eco_far_master
        set via "[$sibling getName]/trunk"
    } else {
        set via [$sibling getName]
        set parent_driver [driver_of $input]
        if {!$counter && [sensitive_clock $input] && $parent_driver ne "NULL" && [[$parent_driver getInst] findITerm X] ne "NULL"} {
            # A lane's leaf whose parent net also feeds a clock gate or
            # macro: the copy hangs on a buffer beside that parent's
            # driver and on its input net, which the lanes of that parent
            # share, so that the gate's net gains no load and the lane
            # keeps its stages.
            # Three lanes' copies on the net into group 0's FIFO read gate
            # took its pin from 120 to 169 ps.
            set key [$input getName]
            if {![dict exists $trunks $key]} {
                set driver [$parent_driver getInst]
                set trunk_name eco_clock_parent_$trunk_index
                set source [[$driver findITerm A] getNet]
                dict set trunks $key [new_clock_buffer [$db findMaster $eco_trunk_master] $trunk_name $source [$driver getLocation]]
                dict incr parents [$source getName]
                incr trunk_index
            }
            set input [dict get $trunks $key]
            append via "/parent"
        } else {
            dict incr parents [$input getName]
        }
        set output [new_clock_buffer [$sibling getMaster] $name $input [$sibling getLocation]]
        set master [[$sibling getMaster] getName]
    }
    foreach flop $flops {
        [$flop findITerm CLK] connect $output
    }
    puts $file [format "%s %s %s %d %.1f" $name $master $via [llength $flops] $gap]
    incr leaf_index
}
close $file
puts "eco: $leaf_index new leaf buffers and $trunk_index trunk buffers on [dict size $parents] parent nets"
legalize

# reset and scan enable
# Only flops whose reset and scan enable come from the same roots, with
# the same polarity, as the lanes' serve.
proc tree_root {net} {
    global tree_roots
    set name [$net getName]
    if {[info exists tree_roots($name)]} {
        return $tree_roots($name)
    }
    set root [list $name 0]
    if {[llength [$net getBTerms]] == 0} {
        set driver [driver_of $net]
        if {$driver ne "NULL"} {
            set inst [$driver getInst]
            set master [[$inst getMaster] getName]
            if {[regexp {__(clk)?buf_[0-9]+$} $master]} {
                set root [tree_root [[$inst findITerm A] getNet]]
            } elseif {[regexp {__(clk)?inv_[0-9]+$} $master]} {
                lassign [tree_root [[$inst findITerm A] getNet]] source parity
                set root [list $source [expr {1 - $parity}]]
            }
        }
    }
    set tree_roots($name) $root
    return $root
}
set core_reset [tree_root [pin_net [register {lanes[0].u_lane.captured}] RESET_B]]
set scan_enable [tree_root [pin_net [register {lanes[0].u_lane.captured}] SCE]]
puts "eco: core reset from $core_reset, scan enable from $scan_enable"
set scan_flops {}
foreach inst [dict values $start_insts] {
    if {[$inst findITerm SCE] eq "NULL" || [$inst findITerm RESET_B] eq "NULL" || [$inst findITerm CLK] eq "NULL"} {
        continue
    }
    if {[tree_root [pin_net $inst RESET_B]] eq $core_reset && [tree_root [pin_net $inst SCE]] eq $scan_enable} {
        lappend scan_flops [list $inst [center_of $inst]]
    }
}
puts "eco: [llength $scan_flops] start flops on the core reset and scan enable"

# Each unit's flops share the nets of the start flop nearest to their
# middle, so that few of the trees' nets are routed again.
set unit_flops {}
foreach flop $new_flops {
    regexp {^(groups\[\d\]|lanes\[\d+\]|u_regfile)} [plain_name $flop] -> unit
    dict lappend unit_flops $unit $flop
}
dict for {unit flops} $unit_flops {
    set point [mean_point [lmap flop $flops { center_of $flop }]]
    set best ""
    foreach entry $scan_flops {
        set gap [distance [lindex $entry 1] $point]
        if {$best eq "" || $gap < [lindex $best 1]} {
            set best [list [lindex $entry 0] $gap]
        }
    }
    set start [lindex $best 0]
    foreach pin {RESET_B SCE} {
        set net [pin_net $start $pin]
        foreach flop $flops {
            [$flop findITerm $pin] disconnect
            [$flop findITerm $pin] connect $net
        }
        mark $net
    }
    puts "eco: $unit takes reset and scan enable beside [plain_name $start]"
}
foreach flop $new_flops {
    foreach pin {CLK RESET_B SCE} {
        if {[[$flop findITerm $pin] getNet] eq "NULL"} {
            error "eco: [plain_name $flop]/$pin is open"
        }
    }
}

# scan chains
# Each clk_core chain ends at its scan_out pin. The new flops join the
# chain that ends nearest, with every chain's length kept within the
# start's spread, and each chain's new flops are appended in the order of
# a nearest-neighbour walk from its end.
# The pin that moves to a chain's new end is the input of the buffer
# nearest the last flop from which the way to scan_out serves the chain
# alone, so that loads of the flop's output through a shared buffer stay.
proc chain_end {port} {
    global block
    set net [[$block findBTerm $port] getNet]
    set load ""
    set shared 0
    while {1} {
        set driver [driver_of $net]
        set inst [$driver getInst]
        if {[$inst findITerm SCD] ne "NULL"} {
            return [list $inst $load]
        }
        set input [$inst findITerm A]
        if {!$shared} {
            set load $input
            set shared [expr {[llength [[$input getNet] getITerms]] > 2}]
        }
        set net [$input getNet]
    }
}
proc chain_length {port} {
    set count 0
    lassign [chain_end $port] flop
    while {1} {
        incr count
        set net [[$flop findITerm SCD] getNet]
        while {1} {
            set driver [driver_of $net]
            if {$driver eq "NULL"} {
                return $count
            }
            set inst [$driver getInst]
            if {[$inst findITerm SCD] ne "NULL"} {
                set flop $inst
                break
            }
            set input [$inst findITerm A]
            if {$input eq "NULL"} {
                return $count
            }
            set net [$input getNet]
        }
    }
}
set chains {}
set lengths {}
for {set chain 0} {$chain < $core_chains} {incr chain} {
    set port "scan_out\[$chain\]"
    lassign [chain_end $port] flop load
    if {[clock_port [pin_net $flop CLK]] ne "clk_core"} {
        continue
    }
    dict set chains $chain [list $flop $load]
    dict set lengths $chain [chain_length $port]
}
set total [expr {[tcl::mathop::+ {*}[dict values $lengths]] + [llength $new_flops]}]
set chain_count [dict size $chains]
set base_length [expr {$total / $chain_count}]
set longer [expr {$total % $chain_count}]
set room {}
set order [lsort -integer -decreasing -stride 2 -index 1 $lengths]
set rank 0
foreach {chain length} $order {
    set target [expr {$base_length + ($rank < $longer ? 1 : 0)}]
    dict set room $chain [expr {$target - $length}]
    incr rank
}
puts "eco: chain lengths [dict values $lengths], [llength $new_flops] flops to add"
set pairs {}
foreach flop $new_flops {
    set point [center_of $flop]
    dict for {chain entry} $chains {
        lappend pairs [list [distance $point [center_of [lindex $entry 0]]] $chain $flop]
    }
}
set members {}
set placed_flops {}
foreach pair [lsort -real -index 0 $pairs] {
    lassign $pair gap chain flop
    if {[dict exists $placed_flops $flop] || [dict get $room $chain] <= 0} {
        continue
    }
    dict set placed_flops $flop 1
    dict lappend members $chain $flop
    dict incr room $chain -1
}
if {[dict size $placed_flops] != [llength $new_flops]} {
    error "eco: [expr {[llength $new_flops] - [dict size $placed_flops]}] new flops found no chain"
}
set file [open $layout_dir/eco_chains.txt w]
dict for {chain flops} $members {
    lassign [dict get $chains $chain] last load
    set point [center_of $last]
    set previous [pin_net $last Q]
    set left $flops
    while {[llength $left]} {
        set best ""
        foreach flop $left {
            set gap [distance $point [center_of $flop]]
            if {$best eq "" || $gap < [lindex $best 1]} {
                set best [list $flop $gap]
            }
        }
        set flop [lindex $best 0]
        set left [lsearch -all -inline -not -exact $left $flop]
        [$flop findITerm SCD] connect $previous
        mark $previous
        set previous [pin_net $flop Q]
        set point [center_of $flop]
    }
    if {$load eq ""} {
        error "eco: scan_out\[$chain\] has no buffer after its last flop"
    }
    move_load $load $previous
    set new_length [chain_length "scan_out\[$chain\]"]
    puts $file "$chain [dict get $lengths $chain] $new_length [llength $flops]"
    puts "eco: chain $chain from [dict get $lengths $chain] to $new_length flops"
}
close $file

# repair of the changed nets
# Start cells and nets are held, so that buffering, sizing and hold
# delays go only on the nets that the change made or joined.
set held_insts {}
foreach inst [dict values $start_insts] {
    if {![$inst isDoNotTouch]} {
        $inst setDoNotTouch 1
        lappend held_insts $inst
    }
}
set held_nets {}
foreach net [$block getNets] {
    if {[dict exists $start_nets [$net getName]] && ![dict exists $changed [$net getName]] && ![$net isSpecial] && ![$net isDoNotTouch]} {
        $net setDoNotTouch 1
        lappend held_nets $net
    }
}
estimate_parasitics -placement
report_worst_slack -max
report_worst_slack -min
repair_design -slew_margin $repair_slew_margin -cap_margin $repair_cap_margin
repair_timing -setup -setup_margin $setup_margin
repair_timing -hold -hold_margin $eco_hold_margin
foreach net $held_nets {
    $net setDoNotTouch 0
}
foreach inst $held_insts {
    $inst setDoNotTouch 0
}

# cells that repair added, and the nets that it made or split
# Repair may also have removed or replaced some of the units' gates.
set new_insts {}
foreach inst [$block getInsts] {
    if {![dict exists $start_insts [plain_name $inst]] && ![is_fill $inst]} {
        lappend new_insts $inst
        if {![dict exists $new_names [$inst getName]]} {
            foreach iterm [$inst getITerms] {
                if {[$iterm getNet] ne "NULL" && ![[$iterm getNet] isSpecial]} {
                    mark [$iterm getNet]
                }
            }
        }
    }
}
legalize
estimate_parasitics -placement
report_worst_slack -max
report_worst_slack -min
report_tns

# Nets that repair stripped of their wires are routed again too.
set stripped 0
foreach net [$block getNets] {
    if {[$net isSpecial] || [$net getWire] ne "NULL" || [dict exists $changed [$net getName]]} {
        continue
    }
    if {[llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
        mark $net
        incr stripped
    }
}
puts "eco: $stripped nets without wires joined the changed nets"

# Every changed net loses its old wiring and is routed again.
set names [open $layout_dir/eco_nets.txt w]
foreach name [lsort [dict keys $changed]] {
    set net [$block findNet $name]
    if {$net eq "NULL"} {
        continue
    }
    if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
    }
    puts $names $name
}
close $names
set file [open $layout_dir/eco_start.txt w]
foreach name [lsort [dict keys $start_insts]] {
    puts $file $name
}
close $file
puts "eco: [llength $new_insts] cells added, [dict size $changed] changed nets"
write_def $layout_dir/eco_connect.def

# routing of the changed nets
# The router may take many passes round the crowded group channels. Clock
# nets into clock gates and macros keep their wires as fixed ones, since a
# detour of one broke the slew limit, unless the change touched them or a
# wire of theirs on the lower three layers passes within 2 um of a new
# cell, whose pins it could shut in.
set eco_detail_iterations 40
set new_boxes [new_cell_boxes]
set fixed_clocks {}
set near_clocks 0
foreach net [$block getNets] {
    if {[dict exists $changed [$net getName]] || ![sensitive_clock $net]} {
        continue
    }
    if {[near_new_cell $net]} {
        puts "eco: [$net getName] passes new cells and is routed again"
        incr near_clocks
        continue
    }
    $net setWireType FIXED
    lappend fixed_clocks $net
}
puts "eco: [llength $fixed_clocks] clock nets into gates and macros keep their wires, $near_clocks pass new cells"
set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1
global_route -end_incremental
detailed_route -droute_end_iter $eco_detail_iterations \
    -bottom_routing_layer $min_routing_layer -top_routing_layer $max_routing_layer \
    -output_drc $layout_dir/eco_route_drc.rpt -verbose 1

# antennas, in up to three rounds of diodes and routing
for {set round 1} {$round <= 3} {incr round} {
    set violations [check_antennas -report_file $layout_dir/eco_antennas.rpt]
    puts "eco route: $violations antenna violations after round $round of routing"
    if {$violations == 0} {
        break
    }
    repair_antennas $diode_cell -ratio_margin $antenna_ratio_margin
    check_placement -verbose
    detailed_route -droute_end_iter $eco_detail_iterations \
        -bottom_routing_layer $min_routing_layer -top_routing_layer $max_routing_layer \
        -output_drc $layout_dir/eco_route_drc.rpt -verbose 1
}
set violations [check_antennas -report_file $layout_dir/eco_antennas.rpt]
puts "eco route: $violations antenna violations"
set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 0 -right 0

foreach net $fixed_clocks {
    $net setWireType ROUTED
}

# fill back
# Fill that no new cell overlaps returns under its own name. The rest of
# the gaps take new fill.
set new_insts {}
foreach inst [$block getInsts] {
    if {![dict exists $start_insts [plain_name $inst]] && ![is_fill $inst]} {
        lappend new_insts $inst
    }
}
set file [open $layout_dir/eco_cells.txt w]
foreach inst $new_insts {
    puts $file "[plain_name $inst] [[$inst getMaster] getName]"
}
close $file
set taken {}
foreach inst $new_insts {
    set box [$inst getBBox]
    dict lappend taken [$box yMin] [list [$box xMin] [$box xMax]]
}
set restored 0
set dropped 0
foreach entry $fill {
    lassign $entry name master x y orient
    set inst_master [$db findMaster $master]
    set right [expr {$x + [$inst_master getWidth]}]
    set free 1
    if {[dict exists $taken $y]} {
        foreach span [dict get $taken $y] {
            if {[lindex $span 0] < $right && [lindex $span 1] > $x} {
                set free 0
                break
            }
        }
    }
    if {!$free} {
        incr dropped
        continue
    }
    set inst [odb::dbInst_create $block $inst_master $name]
    $inst setOrient $orient
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
    incr restored
}
filler_placement -prefix ECO_FILL_ $fill_cells
dict for {name inst} $start_insts {
    $inst setPlacementStatus [dict get $start_status $name]
}
global_connect
check_placement -verbose
puts "eco: $restored fill cells restored, $dropped dropped for new cells, [llength $new_insts] cells added"


write_db $layout_dir/eco.odb
write_def $layout_dir/eco.def
