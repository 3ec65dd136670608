# floorplan
# The base's columns, with each FIFO flush east at the top of its column.
# The pocket west of it, under the band, takes the lanes' later stages and
# the group's arbiter and hit-word logic, so the band keeps only each lane's
# first two stages. Gaps, channels and band are the smallest of the trial
# arrangements that detailed routing finished clean (plan, Shallow-FIFO
# derivative).
set fifo_flush east
set gap_widths {110.0 95.0 80.0}
set east_strip 20.0
set south_channel 40.0
set row_channel 50.0
# A band of 70 um sent some of the front end's input nets round it through
# the gaps in detailed routing (3.1 ns of slew at ss_100C_1v60 on
# fe_snapshot_0[114]), so the band is 85 um.
set band_height 85.0
# the base's die width, on which the south pins keep the base's order
set south_pin_die_width 3197.92

# clock tree
# In the narrower channels an engine's gated clock came out at 181 ps at a
# gate's clock pin and 155 ps at its registers at the typical corner, so
# the builder aims lower and more gates get a feed buffer. Buffers placed
# before the tree instead put the mean insertion over its window.
set clock_max_slew 0.18
set clock_gate_pin_slew 0.17

