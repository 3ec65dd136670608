source flow/settings.tcl
set ::clock_tree_built 1
open_stage 14_antennas

# fill
filler_placement $fill_cells
global_connect
check_placement -verbose

save_stage 15_fill
