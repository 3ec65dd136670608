source flow/settings.tcl
set ::clock_tree_built 1
read_lef $platform/lef/sky130_fd_sc_hd.tlef
read_lef $platform/lef/sky130_fd_sc_hd_merged.lef
read_lef build/kit/$sram.lef
read_def $layout_dir/eco_connect.def
read_constraints

set block [ord::get_db_block]
set changed {}
foreach name [split [string trim [read [open $layout_dir/eco_nets.txt]]] \n] {
    dict set changed $name 1
}

# held nets
# Every net that the change leaves alone becomes special, with its wires
# and vias as fixed shapes, so that the router sees them as obstructions
# and moves none of them.
set held 0
set path [odb::dbWirePath]
set path_shape [odb::dbWirePathShape]
set shapes [odb::dbWireShapeItr]
set shape [odb::dbShape]
foreach net [$block getNets] {
    set wire [$net getWire]
    if {[$net isSpecial] || $wire eq "NULL" || [dict exists $changed [$net getName]]} {
        continue
    }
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
    incr held
}
puts "eco route: $held nets held, [dict size $changed] to route"

# changed nets only
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $min_clock_layer-$max_routing_layer
global_route -verbose
detailed_route -droute_end_iter $route_iterations \
    -bottom_routing_layer $min_routing_layer -top_routing_layer $max_routing_layer \
    -output_drc $layout_dir/eco_route_drc.rpt -verbose 1
check_antennas -report_file $layout_dir/eco_antennas.rpt

write_def $layout_dir/eco_routed.def
