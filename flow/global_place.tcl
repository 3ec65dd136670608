source flow/settings.tcl
open_stage 4_pdn

set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock met3-$max_routing_layer

# global placement
# Cells in crowded gcells are swollen until demand is 0.8 of capacity, up to
# four times their area, because the row channels and the gaps beside the
# macros overflowed at the placer's defaults.
global_placement -timing_driven -routability_driven -density 0.70 \
    -routability_target_rc_metric 0.8 -routability_max_inflation_ratio 4

save_stage 5_global_place
