source flow/settings.tcl
set ::clock_tree_built 1
open_stage 10_clock_tree

set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $min_clock_layer-$max_routing_layer
set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1
estimate_parasitics -placement

# electrical repair
# scan_en is still free, so its buffer tree is kept up to date.
repair_design

# setup at the slow corner, hold at the fast one
repair_setup
repair_timing -hold -hold_margin $hold_margin

detailed_placement
check_placement -verbose

estimate_parasitics -placement
report_corners

save_stage 11_tree_repair
