set platform $::env(FLOW_HOME)/platforms/sky130hd
read_lef $platform/lef/sky130_fd_sc_hd.tlef
read_lef $platform/lef/sky130_fd_sc_hd_merged.lef
set macros [expr {[info exists ::env(MACROS)] && $::env(MACROS) ne "" ? $::env(MACROS) : "sky130_sram_2kbyte_1rw1r_32x512_8"}]
foreach macro $macros {
    read_lef build/kit/$macro.lef
}
read_def $::env(NETLIST_DEF)

# logic cells only
write_verilog -remove_cells {sky130_fd_sc_hd__tapvpwrvgnd_1 sky130_fd_sc_hd__decap_* sky130_fd_sc_hd__fill_* sky130_fd_sc_hd__diode_*} $::env(NETLIST_OUT)
