source flow/settings_fifo64.tcl

# floorplan
# a trial arrangement of the derivative's columns
set gap_widths {135.0 115.0 100.0}
set south_channel 45.0
set row_channel 62.0
set band_height 78.0
