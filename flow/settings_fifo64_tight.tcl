source flow/settings_fifo64.tcl

# floorplan
# a trial arrangement of the derivative's columns
set gap_widths {150.0 130.0 115.0}
set south_channel 50.0
set row_channel 70.0
set band_height 85.0
