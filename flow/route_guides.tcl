source flow/settings.tcl
set ::clock_tree_built 1
open_stage 11_tree_repair

set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $min_clock_layer-$max_routing_layer
set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1

# global route
# met1 loses most to the rails and the pins of the cells.
set_global_routing_layer_adjustment met1 0.45
set_global_routing_layer_adjustment met2 0.35
set_global_routing_layer_adjustment met3 0.15
set_global_routing_layer_adjustment met4 0.15
global_route -allow_congestion -congestion_iterations 50 \
    -congestion_report_file $layout_dir/12_congestion.rpt

# repair on the global routes
# Nets that detour round the crowded channels break slew limits and setup
# that the placement estimate had met.
estimate_parasitics -global_routing
report_corners
global_route -start_incremental
repair_design -slew_margin $repair_slew_margin -cap_margin $repair_cap_margin -spare_tight_limits
repair_setup
repair_timing -hold -hold_margin $hold_margin
detailed_placement
global_route -end_incremental

# antennas
# The SRAM inputs carry antenna gate area only in the run-time LEF, so their
# long nets are repaired here too. The margin covers what detailed routing
# adds to the global routes.
repair_antennas $diode_cell -ratio_margin $antenna_ratio_margin

# The antenna repair puts repeaters and loads on the longest nets, whose
# far ends then break the slew limit.
estimate_parasitics -global_routing
global_route -start_incremental
repair_design -slew_margin $repair_slew_margin -cap_margin $repair_cap_margin -spare_tight_limits
detailed_placement
global_route -end_incremental
check_placement -verbose
write_guides $layout_dir/12_route_guides.guide

estimate_parasitics -global_routing
report_corners
report_checks -path_delay max -group_path_count 5 -fields {fanout slew cap} -digits 3 > $layout_dir/12_setup.rpt
report_checks -path_delay min -group_path_count 5 -digits 3 > $layout_dir/12_hold.rpt

save_stage 12_route_guides
