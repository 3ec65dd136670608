set cell_lib $env(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__ss_100C_1v60.lib
set platform $env(FLOW_HOME)/platforms/sky130hd
set top $::env(UNIT_TOP)
set out $::env(UNIT_OUT)

set_thread_count 4

# the same libraries and rules as the full synthesis in tools/synth.tcl
read_liberty $cell_lib
set_dont_use {
    sky130_fd_sc_hd__probe_p_* sky130_fd_sc_hd__probec_p_*
    sky130_fd_sc_hd__lpflow_*
    sky130_fd_sc_hd__sdf* sky130_fd_sc_hd__sedf* sky130_fd_sc_hd__edf*
    sky130_fd_sc_hd__dlclkp_* sky130_fd_sc_hd__dlx* sky130_fd_sc_hd__dlrt*
    sky130_fd_sc_hd__dfbbn_* sky130_fd_sc_hd__dfrtn_*
    sky130_fd_sc_hd__clkdlybuf* sky130_fd_sc_hd__dlygate* sky130_fd_sc_hd__dlymetal*
}
read_lef $platform/lef/sky130_fd_sc_hd.tlef
read_lef $platform/lef/sky130_fd_sc_hd_merged.lef

set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

read_verilog -top $top {*}$::env(UNIT_FILES)
link_design $top
# The units are mapped for 4 ns, since their gates are placed apart among
# the start cells, and their counters' carries must still meet 10 ns there.
create_clock -name clk_core -period 4 [get_ports clk]

set_dont_touch [get_cells -hierarchical u_taken]

synthesize
write_netlist -flat -paths $out
report_cell_usage -flat
