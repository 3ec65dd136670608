set_units -time ns -capacitance pF

# clocks
# The 125 MHz grade sets ::clk_core_period to 8.0 before reading this file.
set core_period 10.0
if {[info exists ::clk_core_period]} {
    set core_period $::clk_core_period
}
create_clock -name clk_core -period $core_period [get_ports clk_core]
set_clock_uncertainty -setup 0.3 [get_clocks clk_core]
set_clock_uncertainty -hold 0.05 [get_clocks clk_core]

create_clock -name clk_axi -period 20.0 [get_ports clk_axi]
set_clock_uncertainty -setup 0.6 [get_clocks clk_axi]
set_clock_uncertainty -hold 0.05 [get_clocks clk_axi]

# test pins
# The layout flow sets ::scan_pins_free so that scan_en gets a buffer tree
# and shift paths get hold repair; sign-off always holds both pins low.
if {![info exists ::scan_pins_free] || !$::scan_pins_free} {
    # functional mode: scan enable low
    set_case_analysis 0 [get_ports scan_en]
    # functional mode: resets from the synchronizers
    set_case_analysis 0 [get_ports test_mode]
}

# boundary
set_driving_cell -lib_cell sky130_fd_sc_hd__buf_4 -pin X [all_inputs]
set_load 0.010 [all_outputs]
set_max_transition 1.5 [current_design]

# on-chip variation
set_timing_derate -early 0.95 -cell_delay -net_delay
set_timing_derate -late 1.05 -cell_delay -net_delay
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */sky130_sram_*]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */sky130_sram_*]

source /opt/signoff/sdc.tcl

# front end
set core_edge [at_mean_arrival clk_core]
set_input_delay {*}$core_edge -max 3.5 [get_ports {fe_snapshot_* fe_strobe*}]
set_input_delay {*}$core_edge -min 0.0 [get_ports {fe_snapshot_* fe_strobe*}]

# readout link
set_input_delay {*}$core_edge -max 5.0 [get_ports ro_ready]
set_input_delay {*}$core_edge -min 0.0 [get_ports ro_ready]
set_output_delay {*}$core_edge -max 5.0 [get_ports {ro_data* ro_keep* ro_valid}]
set_output_delay {*}$core_edge -min 0.0 [get_ports {ro_data* ro_keep* ro_valid}]

# axi4-lite
set axi_edge [at_mean_arrival clk_axi]
set axi_inputs [get_ports -filter "direction == input" s_axi_*]
set axi_outputs [get_ports -filter "direction == output" s_axi_*]
set_input_delay {*}$axi_edge -max 9.0 $axi_inputs
set_input_delay {*}$axi_edge -min 0.0 $axi_inputs
set_output_delay {*}$axi_edge -max 9.0 $axi_outputs
set_output_delay {*}$axi_edge -min 0.0 $axi_outputs

# scan ports
# Chains 0 to 14 run on clk_core and chain 15 on clk_axi. The budget is a
# quarter of the 100 MHz period each way, in the 125 MHz grade too.
set core_scan_in [get_ports {scan_in[14:0]}]
set core_scan_out [get_ports {scan_out[14:0]}]
set_input_delay {*}$core_edge -max 2.5 $core_scan_in
set_input_delay {*}$core_edge -min 0.0 $core_scan_in
set_output_delay {*}$core_edge -max 2.5 $core_scan_out
set_output_delay {*}$core_edge -min 0.0 $core_scan_out
set_input_delay {*}$axi_edge -max 5.0 [get_ports {scan_in[15]}]
set_input_delay {*}$axi_edge -min 0.0 [get_ports {scan_in[15]}]
set_output_delay {*}$axi_edge -max 5.0 [get_ports {scan_out[15]}]
set_output_delay {*}$axi_edge -min 0.0 [get_ports {scan_out[15]}]

# resets
# rst_core_n and rst_axi_n are asynchronous. They reach their synchronizers
# (and in test mode every register), so they are bounded by one core period.
set_max_delay $core_period -ignore_clock_latency -from [get_ports {rst_core_n rst_axi_n}]
# asynchronous reset inputs have no hold relation to either clock
set_false_path -hold -from [get_ports {rst_core_n rst_axi_n}]
# The slave's core_release clears the core's reset synchronizer, and the
# core's reset returns to the slave's tdc_sync. Both cross asynchronously and
# are bounded like the pins.
set core_release [get_cells {u_axi.core_release*}]
set core_reset [get_cells {u_core_reset.second_stage*}]
set_max_delay $core_period -ignore_clock_latency -from $core_release -to [get_clocks clk_core]
set_false_path -hold -from $core_release -to [get_clocks clk_core]
set_max_delay $core_period -ignore_clock_latency -from $core_reset -to [get_clocks clk_axi]
set_false_path -hold -from $core_reset -to [get_clocks clk_axi]

# clock domain crossings
# The register handshake holds the request and answer registers stable while
# the other side's tdc_sync takes the level, so each crossing is bounded by
# one core period, with the hold check dropped.
set axi_request [get_cells {u_axi.request*}]
set core_answer [get_cells {u_regfile.ack*}]
# request level and request data into the core
set_max_delay $core_period -ignore_clock_latency -from $axi_request -to [get_clocks clk_core]
# request registers have no hold relation to clk_core
set_false_path -hold -from $axi_request -to [get_clocks clk_core]
# acknowledge level and answer data into the axi side
set_max_delay $core_period -ignore_clock_latency -from $core_answer -to [get_clocks clk_axi]
# answer registers have no hold relation to clk_axi
set_false_path -hold -from $core_answer -to [get_clocks clk_axi]
