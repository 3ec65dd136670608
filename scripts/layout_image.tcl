set platform $::env(FLOW_HOME)/platforms/sky130hd
read_lef $platform/lef/sky130_fd_sc_hd.tlef
read_lef $platform/lef/sky130_fd_sc_hd_merged.lef
set macros [expr {[info exists ::env(MACROS)] && $::env(MACROS) ne "" ? $::env(MACROS) : "sky130_sram_2kbyte_1rw1r_32x512_8"}]
foreach macro $macros {
    read_lef build/kit/$macro.lef
}
read_def $::env(LAYOUT_DEF)
save_image -resolution [expr {[info exists ::env(LAYOUT_RESOLUTION)] ? $::env(LAYOUT_RESOLUTION) : 3}] $::env(LAYOUT_IMAGE)
