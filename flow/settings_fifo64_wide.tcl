source flow/settings_fifo64.tcl

# floorplan
# a trial arrangement of the derivative's columns
set gap_widths {160.0 140.0 125.0}
set south_channel 60.0
set row_channel 80.0
set band_height 100.0
