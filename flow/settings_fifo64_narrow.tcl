source flow/settings_fifo64.tcl

# floorplan
# a trial arrangement of the derivative's columns
set gap_widths {90.0 80.0 65.0}
set south_channel 35.0
set row_channel 42.0
set band_height 70.0
