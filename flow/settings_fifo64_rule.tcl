source flow/settings_fifo64.tcl

# floorplan
# The 52% outline, 2,950 x 1,388 um of core: the base's columns with the
# gaps and channels cut to what is left.
set gap_widths {66.0 66.0 66.0}
set south_channel 25.0
set row_channel 30.0
set band_height 72.0
