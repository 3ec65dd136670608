set platform $env(FLOW_HOME)/platforms/sky130hd
set cell_lib $env(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__ss_100C_1v60.lib

# The final drop synthesizes a patched copy of the RTL into its own folder.
set rtl_dir [expr {[info exists ::env(SYNTH_RTL_DIR)] ? $::env(SYNTH_RTL_DIR) : "rtl"}]
set out_dir [expr {[info exists ::env(SYNTH_OUT_DIR)] ? $::env(SYNTH_OUT_DIR) : "build/synth"}]
file mkdir $out_dir

set_thread_count [expr {[info exists ::env(SYNTH_THREADS)] ? $::env(SYNTH_THREADS) : 8}]

# libraries
# Scan flops are put in by the layout flow, and enable flops would become
# slow scan-enable flops there, so synthesis maps to plain flops only.
read_liberty $cell_lib
set_dont_use {
    sky130_fd_sc_hd__probe_p_* sky130_fd_sc_hd__probec_p_*
    sky130_fd_sc_hd__lpflow_*
    sky130_fd_sc_hd__sdf* sky130_fd_sc_hd__sedf* sky130_fd_sc_hd__edf*
    sky130_fd_sc_hd__dlclkp_* sky130_fd_sc_hd__dlx* sky130_fd_sc_hd__dlrt*
    sky130_fd_sc_hd__dfbbn_* sky130_fd_sc_hd__dfrtn_*
    sky130_fd_sc_hd__clkdlybuf* sky130_fd_sc_hd__dlygate* sky130_fd_sc_hd__dlymetal*
}
# The shallow-FIFO derivative names both of its macros.
set macros [expr {[info exists ::env(MACROS)] && $::env(MACROS) ne "" ? $::env(MACROS) : "sky130_sram_2kbyte_1rw1r_32x512_8"}]
foreach macro $macros {
    read_liberty build/kit/$macro.lib
}
read_lef $platform/lef/sky130_fd_sc_hd.tlef
read_lef $platform/lef/sky130_fd_sc_hd_merged.lef
foreach macro $macros {
    read_lef build/kit/$macro.lef
}

# registers as written
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# unit names on every cell
# Logic is optimized across module borders and then grouped back into its
# modules, so the flat netlist names each cell after its unit and the
# floorplan can steer units by name.
set_keep_hierarchy -all -across

read_verilog -top tdc_top [lsort [glob $rtl_dir/*.v]]
link_design tdc_top

# The 125 MHz grade reads its own func SDC, which sources the base's.
set sdc_file [expr {[info exists ::env(SYNTH_SDC)] ? $::env(SYNTH_SDC) : "constraints/func.sdc"}]
read_sdc -read_dir /opt/signoff $sdc_file

# instantiated clock gates
set_dont_touch [get_cells -hierarchical *u_cell]

synthesize

write_netlist -flat -paths $out_dir/tdc_top.v
write_cell_counts -netlist $out_dir/tdc_top.v -top tdc_top -macro_lib build/kit/[lindex $macros 0].lib $out_dir/cell_counts.txt
report_results > $out_dir/results.txt
report_cell_usage -flat > $out_dir/cell_usage.txt
report_checks -path_count 20 > $out_dir/paths.txt
