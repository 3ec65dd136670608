source flow/settings.tcl
open_stage 8_detail_place

set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $min_clock_layer-$max_routing_layer
set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1
estimate_parasitics -placement

# clock trees
# The trees take no non-default rule, since the channels have no tracks to
# spare, and the skew bound keeps the builder from spending skew on paths.
clock_tree_synthesis -max_skew $clock_max_skew -max_slew $clock_max_slew -apply_ndr none

# small gated clocks
# A gate with few registers can be left driving them straight, which leaves
# its net without a tree. Each such net gets one buffer.
set block [ord::get_db_block]
set count 0
foreach inst [$block getInsts] {
    set gated [$inst findITerm GCLK]
    if {$gated eq "NULL" || [$gated getNet] eq "NULL"} {
        continue
    }
    set registers 0
    foreach iterm [[$gated getNet] getITerms] {
        if {[[$iterm getMTerm] getName] eq "CLK" && [$iterm getInst] ne $inst} {
            incr registers
        }
    }
    if {$registers > 0} {
        set name [string map {\\ ""} [$inst getName]]
        insert_buffer -buffer_cell sky130_fd_sc_hd__clkbuf_4 -net [get_nets -of_objects [get_pins $name/GCLK]] \
            -buffer_name gated_clock_buffer -net_name gated_clock
        incr count
    }
}
puts "clock tree: $count gated clocks without a tree"
detailed_placement
check_placement -verbose

# propagated clocks
# The port budgets move to the mean arrival once the tree stands.
set ::clock_tree_built 1
read_constraints
set_propagated_clock [all_clocks]
estimate_parasitics -placement
report_corners

save_stage 10_clock_tree
