source flow/settings.tcl
open_stage 6_scan_stitch

set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock met3-$max_routing_layer
# spare cells
source flow/spare_cells.tcl

estimate_parasitics -placement

# port buffers
# Every port that switches gets a buffer of its own beside its pin, so that
# the block's port timing does not depend on the logic behind it.
buffer_ports -inputs -outputs -buffer_cell $port_buffer_cell

# electrical repair
# scan_en is free here, so its thousands of loads get a buffer tree.
repair_design

# setup repair on ideal clocks
repair_timing -setup

save_stage 7_repair
