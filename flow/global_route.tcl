source flow/settings.tcl
open_stage 8_detail_place

set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock met3-$max_routing_layer

# trial global route
# met1 loses most to the rails and the pins of the cells.
set_global_routing_layer_adjustment met1 0.45
set_global_routing_layer_adjustment met2 0.35
set_global_routing_layer_adjustment met3 0.15
set_global_routing_layer_adjustment met4 0.15
global_route -allow_congestion -congestion_iterations 50 \
    -congestion_report_file $layout_dir/9_congestion.rpt
write_guides $layout_dir/9_global_route.guide

save_stage 9_global_route

# functional timing
# Reported with the test pins held low, as sign-off times the func mode.
set ::scan_pins_free 0
read_sdc $func_sdc
estimate_parasitics -global_routing
report_checks -path_delay max -group_path_count 5 -fields {fanout slew cap} -digits 3 > $layout_dir/9_setup.rpt
report_checks -path_delay min -group_path_count 5 -digits 3 > $layout_dir/9_hold.rpt
report_worst_slack -max -digits 3
report_tns -digits 3
report_check_types -max_slew -max_capacitance -max_fanout -violators > $layout_dir/9_electrical.rpt
report_design_area
