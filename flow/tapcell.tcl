source flow/settings.tcl
open_stage 2_scan_swap

# taps
# Rows end a halo away from each macro, which is the keep-out around it.
tapcell -distance 14 -tapcell_master sky130_fd_sc_hd__tapvpwrvgnd_1 \
    -halo_width_x $macro_halo -halo_width_y $macro_halo

save_stage 3_tapcell
