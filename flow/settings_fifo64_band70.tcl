source flow/settings_fifo64.tcl

# floorplan
# a trial arrangement of the derivative's columns
set gap_widths {110.0 95.0 80.0}
set south_channel 40.0
set row_channel 50.0
set band_height 70.0
