source flow/settings.tcl
open_stage 8_detail_place

set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $min_clock_layer-$max_routing_layer
set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# A point inside a macro or its halo moves out across the nearest edge, so
# that legalization does not carry a cell round the macro.
set macro_boxes {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        set box [$inst getBBox]
        lappend macro_boxes [lmap value [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] {expr {$value / double($dbu)}}]
    }
}
proc legal_point {x y} {
    global macro_boxes macro_halo
    set clear [expr {$macro_halo + 5.0}]
    foreach box $macro_boxes {
        lassign $box left bottom right top
        if {$x <= $left - $clear || $x >= $right + $clear || $y <= $bottom - $clear || $y >= $top + $clear} {
            continue
        }
        set moves [list [list [expr {$x - $left + $clear}] [expr {$left - $clear}] $y] \
            [list [expr {$right + $clear - $x}] [expr {$right + $clear}] $y] \
            [list [expr {$y - $bottom + $clear}] $x [expr {$bottom - $clear}]] \
            [list [expr {$top + $clear - $y}] $x [expr {$top + $clear}]]]
        lassign [lindex [lsort -real -index 0 $moves] 0] distance x y
    }
    list $x $y
}

# clock gates
# Each gate is placed at the middle of its registers and takes the strongest
# size, so that its branch is as shallow as a free one.
foreach cell [get_cells -hierarchical *u_cell] {
    if {![string match sky130_fd_sc_hd__sdlclkp_* [get_property [get_lib_cells -of_objects $cell] name]]} {
        continue
    }
    set gated_net [get_nets -of_objects [get_pins -of_objects $cell -filter "name == GCLK"]]
    set x 0.0
    set y 0.0
    set sinks [get_pins -of_objects $gated_net -filter "direction == input"]
    foreach pin $sinks {
        set box [[sta::sta_to_db_pin $pin] getBBox]
        set x [expr {$x + ([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
        set y [expr {$y + ([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
    }
    lassign [legal_point [expr {$x / [llength $sinks]}] [expr {$y / [llength $sinks]}]] x y
    replace_cell $cell $clock_gate_cell
    set inst [sta::sta_to_db_inst $cell]
    set master [$inst getMaster]
    $inst setLocation [expr {round($x * $dbu - [$master getWidth] / 2)}] [expr {round($y * $dbu - [$master getHeight] / 2)}]
    $inst setPlacementStatus PLACED
}
detailed_placement
estimate_parasitics -placement

# macro clock pins
# The SRAMs' clock pins lie at the far end of the wire into the macro, and a
# leaf in the crowded channels may stand far from them. Each pin gets a
# buffer of its own beside it, clear of the halo.
proc buffer_macro_clock_pins {} {
    global dbu clock_root_cell
    set count 0
    foreach pin [all_registers -clock_pins] {
        set db_pin [sta::sta_to_db_pin $pin]
        if {![[[$db_pin getInst] getMaster] isBlock]} {
            continue
        }
        set box [$db_pin getBBox]
        lassign [legal_point [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] \
            [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]] x y
        set name [string map {\\ "" . _ / _ [ _ ] _} [get_full_name $pin]]
        insert_buffer -buffer_cell $clock_root_cell -load_pins $pin -location [list $x $y] \
            -buffer_name ${name}_buffer -net_name ${name}_clock
        incr count
    }
    puts "clock tree: $count macro clock pins with a buffer beside them"
}

# clock gates' clock pins
# The builder clusters each gate, which stands at the middle of its
# registers, with the nearest sinks of the tree, and a leaf that takes
# several gates spread over a unit has long wires. The clock-pin slew limit
# holds at the gates too, so a gate whose pin is slower than the bound gets
# a buffer of its own beside it, every gate when the bound is negative. The
# slews of every gate's pin are printed, so that the bound can be read
# against the routed slews.
proc feed_clock_gates {bound} {
    global dbu clock_gate_feed_cell
    set count 0
    set slews {}
    foreach cell [get_cells -hierarchical *u_cell] {
        if {![string match sky130_fd_sc_hd__sdlclkp_* [get_property [get_lib_cells -of_objects $cell] name]]} {
            continue
        }
        set pin [get_pins -of_objects $cell -filter "name == CLK"]
        set slew [get_property $pin slew_max]
        lappend slews $slew
        if {$bound >= 0 && $slew <= $bound} {
            continue
        }
        set box [[sta::sta_to_db_inst $cell] getBBox]
        lassign [legal_point [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] \
            [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]] x y
        set name [string map {\\ "" . _ / _ [ _ ] _} [get_full_name $cell]]
        unset_dont_touch $cell
        insert_buffer -buffer_cell $clock_gate_feed_cell -load_pins $pin -location [list $x $y] \
            -buffer_name ${name}_feed -net_name ${name}_clock
        set_dont_touch $cell
        incr count
    }
    set slews [lsort -real $slews]
    puts [format "clock tree: %d clock gates, clock-pin slew at the slow corner from %.3f to %.3f ns, median %.3f ns; %d get a buffer beside them" \
        [llength $slews] [lindex $slews 0] [lindex $slews end] [lindex $slews [expr {[llength $slews] / 2}]] $count]
}

# clock buffers ahead of the tree
# The grade builds its tree with the macro pin buffers and a feed buffer
# beside every gate in place, so that the builder balances their branches.
if {$clock_buffers_before_tree} {
    buffer_macro_clock_pins
    feed_clock_gates -1
    detailed_placement
    estimate_parasitics -placement
}

# root buffer at each clock pin
proc root_buffer {clock} {
    global block dbu clock_root_cell
    set pin_box [[lindex [[$block findBTerm $clock] getBPins] 0] getBBox]
    set core [$block getCoreArea]
    set x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2.0 / $dbu}]
    set y [expr {([$pin_box yMin] + [$pin_box yMax]) / 2.0 / $dbu}]
    set x [expr {min(max($x, [$core xMin] / double($dbu)), [$core xMax] / double($dbu))}]
    set y [expr {min(max($y, [$core yMin] / double($dbu)), [$core yMax] / double($dbu))}]
    set root [insert_buffer -buffer_cell $clock_root_cell -net [get_nets $clock] -location [list $x $y] \
        -buffer_name ${clock}_root -net_name ${clock}_root]
    set_dont_touch $root
    return $root
}
set core_root [root_buffer clk_core]
root_buffer clk_axi

# trees
# The skew bound keeps the builder from spending skew on paths. The slew aim
# is for the slow corner and leaves room under the limit at the typical one.
clock_tree_synthesis -max_skew $clock_max_skew -max_slew $clock_max_slew -apply_ndr none

if {!$clock_buffers_before_tree} {
    buffer_macro_clock_pins
}

# small gated clocks
# A gate with few registers can be left driving them straight, which leaves
# its net without a tree. Each such net gets one buffer.
set count 0
foreach cell [get_cells -hierarchical *u_cell] {
    set gated_pin [get_pins -quiet -of_objects $cell -filter "name == GCLK"]
    if {![llength $gated_pin]} {
        continue
    }
    set loads [get_pins -of_objects [get_nets -of_objects $gated_pin] -filter "direction == input"]
    if {[llength [lsearch -all -inline [lmap pin $loads {get_property $pin is_register_clock}] 0]]} {
        continue
    }
    unset_dont_touch $cell
    insert_buffer -buffer_cell $clock_root_cell -net [get_nets -of_objects $gated_pin] \
        -buffer_name gated_clock_buffer -net_name gated_clock
    incr count
}
puts "clock tree: $count gated clocks without a tree"

# Repair would size the gates down again, which unbalances their branches.
foreach cell [get_cells -hierarchical *u_cell] {
    if {[string match sky130_fd_sc_hd__sdlclkp_* [get_property [get_lib_cells -of_objects $cell] name]]} {
        set_dont_touch $cell
    }
}
detailed_placement
check_placement -verbose

# propagated clocks
# The port budgets move to the mean arrival once the tree stands.
set ::clock_tree_built 1
read_constraints
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# slow clock-gate pins
feed_clock_gates $clock_gate_pin_slew
estimate_parasitics -placement

# insertion target
# The builder's depth follows the placement, while the chip clocks the
# front end by the plan's window of mean insertion. A tree that comes out
# shallower gets clock buffers between its root buffer and its top, one at
# a time, until the mean at the slow corner reaches the target. Repair and
# routing later add about 0.25 ns to the placement estimate.
proc mean_insertion {} {
    set times {}
    foreach pin [all_registers -clock [get_clocks clk_core] -clock_pins] {
        set cell [get_cells -of_objects $pin]
        if {[get_property [get_lib_cells -of_objects $cell] name] in $::macros ||
                [llength [get_pins -quiet -of_objects $cell -filter "name == GCLK"]]} {
            continue
        }
        set late [get_property $pin arrival_max_rise]
        if {$late ne ""} {
            lappend times $late
        }
    }
    expr {[tcl::mathop::+ {*}$times] / [llength $times]}
}
set root_location [lmap value [[sta::sta_to_db_inst $core_root] getLocation] {expr {$value / double($dbu)}}]
set root_net [get_nets -of_objects [get_pins -of_objects $core_root -filter "direction == output"]]
set lifts {}
unset_dont_touch $core_root
while {[set mean [mean_insertion]] < $clock_insertion_target && [llength $lifts] < $clock_lift_limit} {
    lappend lifts [insert_buffer -buffer_cell $clock_root_cell -net $root_net -location $root_location \
        -buffer_name clk_core_lift -net_name clk_core_lift]
    estimate_parasitics -placement
}
foreach cell [concat [list $core_root] $lifts] {
    set_dont_touch $cell
}
puts [format "clock tree: %d buffers lift the mean insertion of clk_core to %.3f ns at the slow corner (target %.2f ns)" \
    [llength $lifts] $mean $clock_insertion_target]
detailed_placement
check_placement -verbose
estimate_parasitics -placement
report_corners

save_stage 10_clock_tree
