set cell_lib_dir $::env(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib
set macros [expr {[info exists ::env(MACROS)] && $::env(MACROS) ne "" ? $::env(MACROS) : "sky130_sram_2kbyte_1rw1r_32x512_8"}]
set layout_dir $::env(LAYOUT_DIR)
set mode $::env(VIEW_MODE)

read_liberty $cell_lib_dir/sky130_fd_sc_hd__ss_100C_1v60.lib
foreach macro $macros {
    read_liberty build/kit/$macro.lib
}
read_db $layout_dir/final.odb

# The port delays refer to a register at the mean clock arrival, which the
# written file names, so the sign-off's SDC procedures are not needed to read it.
set ::clock_tree_built 1
# The 125 MHz grade has a func SDC of its own.
set sdc_file constraints/$mode.sdc
if {$mode eq "func" && [info exists ::env(FUNC_SDC)] && $::env(FUNC_SDC) ne ""} {
    set sdc_file $::env(FUNC_SDC)
}
read_sdc $sdc_file
write_sdc -digits 4 $layout_dir/views/tdc_top_$mode.sdc
