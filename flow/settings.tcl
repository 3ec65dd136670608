set platform $::env(FLOW_HOME)/platforms/sky130hd
set cell_lib_dir $::env(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib
set sram sky130_sram_2kbyte_1rw1r_32x512_8
# the shallow-FIFO derivative's FIFO macro comes second
set macros [expr {[info exists ::env(MACROS)] && $::env(MACROS) ne "" ? $::env(MACROS) : $sram}]
set layout_dir [expr {[info exists ::env(LAYOUT_DIR)] ? $::env(LAYOUT_DIR) : "build/layout"}]
file mkdir $layout_dir

# constraints
# The 125 MHz grade has a func SDC of its own.
set func_sdc [expr {[info exists ::env(FUNC_SDC)] && $::env(FUNC_SDC) ne "" ? $::env(FUNC_SDC) : "constraints/func.sdc"}]

# timing corners
# Setup is repaired at the slow corner and hold at the fast one. The SRAM
# has a typical view only, which serves both, in a run-time copy without the
# 0.04 ns input slew limit that no cell meets.
define_corners slow fast
read_liberty -corner slow $cell_lib_dir/sky130_fd_sc_hd__ss_100C_1v60.lib
read_liberty -corner fast $cell_lib_dir/sky130_fd_sc_hd__ff_n40C_1v95.lib
foreach corner {slow fast} {
    foreach macro $macros {
        read_liberty -corner $corner build/kit/$macro.lib
    }
}

# floorplan
# The outline follows from the gaps, channels and band of the plan's channel
# budget. The 52% target is reported against it.
set target_utilization 0.52
set floorplan_kind columns
set gap_widths {160.0 140.0 125.0}
set east_strip 20.0
set south_channel 60.0
set row_channel 80.0
set band_height 135.0
set macro_halo 5.0
set band_max_density 55
set row_channel_max_density 40
set min_row_width 14.0
set north_pin_pitch 1.38
set pin_layer met2
set min_routing_layer met1
set max_routing_layer met4

# clock tree
set clock_max_skew 0.15
set clock_max_slew 0.20
set min_clock_layer met3
set clock_gate_cell sky130_fd_sc_hd__sdlclkp_4
set clock_root_cell sky130_fd_sc_hd__clkbuf_16
set clock_insertion_target 4.25
set clock_lift_limit 16
# A clock gate whose clock pin the placement estimate gives a slower slew
# than this at the slow corner gets a buffer of its own beside it.
set clock_gate_pin_slew 0.20
set clock_gate_feed_cell sky130_fd_sc_hd__clkbuf_4
# Macro pin buffers and gate feeds go in after the tree, or ahead of it.
set clock_buffers_before_tree 0

# spare cells
# Kits go to the control logic where late fixes land, several round the
# register file and AXI slave, and the rest spread in proportion to the logic.
set spare_kit {
    sky130_fd_sc_hd__inv_2 2
    sky130_fd_sc_hd__inv_4 2
    sky130_fd_sc_hd__nand2_2 3
    sky130_fd_sc_hd__nor2_2 2
    sky130_fd_sc_hd__nand4_2 2
    sky130_fd_sc_hd__nor4_2 2
    sky130_fd_sc_hd__a22oi_2 2
    sky130_fd_sc_hd__o22ai_2 1
    sky130_fd_sc_hd__a21oi_2 1
    sky130_fd_sc_hd__o21ai_2 1
    sky130_fd_sc_hd__mux2_2 1
    sky130_fd_sc_hd__xor2_2 1
    sky130_fd_sc_hd__dfrtp_1 2
    sky130_fd_sc_hd__diode_2 2
}
set spare_clusters {
    spare_register 6 {u_regfile.* u_axi.*}
    spare_group0 3 {{groups\[0\].u_group.channels*} {groups\[0\].u_group.u_engine.*} {groups\[0\].u_group.u_increment.*}}
    spare_group1 3 {{groups\[1\].u_group.channels*} {groups\[1\].u_group.u_engine.*} {groups\[1\].u_group.u_increment.*}}
    spare_group2 3 {{groups\[2\].u_group.channels*} {groups\[2\].u_group.u_engine.*} {groups\[2\].u_group.u_increment.*}}
    spare_group3 3 {{groups\[3\].u_group.channels*} {groups\[3\].u_group.u_engine.*} {groups\[3\].u_group.u_increment.*}}
    spare_readout 3 {u_merger.* {groups\[*\].u_drain.*}}
}
set spare_tile 400.0
set spare_cells_per_kit 2000
set spare_pattern spare_*
set spare_axi_kit spare_register_0

# port buffers
set port_buffer_cell sky130_fd_sc_hd__buf_2

# repair after the tree
set hold_margin 0.15
# Setup is repaired to this margin after the tree, since extraction of the
# routed layout reads the longest paths slower than the estimates that
# repair works from.
set setup_margin 0.0
# Repair on the global routes keeps this share of each slew and
# capacitance limit in hand for the detours of detailed routing, the
# antenna repair's second route and the higher slews of sign-off's
# extraction (about 9% over the flow's on one net of release 1.2).
set repair_slew_margin 20
set repair_cap_margin 10

# timing repair on the routed layout
# Hold is repaired there only where it misses, by this margin.
set eco_hold_margin 0.02
# The dead-time change repairs setup to this margin, because the nets that
# its repair touches are routed again afterwards (a path repaired to
# +0.019 ns read -0.008 ns on its new wires).
set eco_setup_margin 0.1

# routing
# Detailed routing is bounded by its iterations, since the router does not
# converge in the crowded channels.
set diode_cell sky130_fd_sc_hd__diode_2
set antenna_ratio_margin 30
set route_iterations 12

# metal-only change
# Only the changed nets are routed, around fixed wires. A round that ends
# with a short at a held wire or an antenna is followed by another.
set eco_route_iterations 20
set eco_route_rounds 4
set eco_tap_reach 150.0
set eco_drive_reach 800.0

# extraction
# The tool layer may add options of its own extractor.
set extraction_options {}

# fill
set fill_cells {sky130_fd_sc_hd__decap_* sky130_fd_sc_hd__fill_*}

# scan
set core_chains 15
set axi_chain 15
set max_chain_length 1000
set sync_first_stage_pattern {*.first_stage*}

# cells that never enter a count or a repair
set dont_use_cells {
    sky130_fd_sc_hd__probe_p_* sky130_fd_sc_hd__probec_p_*
    sky130_fd_sc_hd__lpflow_*
    sky130_fd_sc_hd__sedf* sky130_fd_sc_hd__edf*
    sky130_fd_sc_hd__dlygate* sky130_fd_sc_hd__dlymetal*
}

proc scan_twin {master_name} {
    if {![regexp {^sky130_fd_sc_hd__(df[a-z]+_[0-9]+)$} $master_name -> base]} {
        return ""
    }
    return sky130_fd_sc_hd__s$base
}

proc is_buffer {master_name} {
    regexp {__(buf|clkbuf|dlygate|dlymetal)[a-z0-9]*_[0-9]+$} $master_name
}

proc read_constraints {} {
    global platform func_sdc
    set ::scan_pins_free 1
    read_sdc $func_sdc
    source $platform/setRC.tcl
    if {[file exists tools/layout_hooks.tcl]} {
        source tools/layout_hooks.tcl
    }
}

proc open_stage {name} {
    global layout_dir dont_use_cells
    read_db $layout_dir/$name.odb
    set_dont_use $dont_use_cells
    read_constraints
}

proc repair_setup {} {
    global setup_margin
    if {$setup_margin > 0} {
        repair_timing -setup -setup_margin $setup_margin
    } else {
        repair_timing -setup
    }
}

proc report_corners {} {
    foreach corner {slow fast} {
        puts [format "%s corner: setup %.3f ns, tns %.3f ns, hold %.3f ns, tns %.3f ns" $corner \
            [worst_slack -max -scene $corner] [total_negative_slack -max -scene $corner] \
            [worst_slack -min -scene $corner] [total_negative_slack -min -scene $corner]]
    }
}

proc save_stage {name} {
    global layout_dir
    write_db $layout_dir/$name.odb
    write_def $layout_dir/$name.def
}

# speed grade
# A grade's own settings for placement, tree and repair follow the base's
# and replace them.
if {[info exists ::env(FLOW_GRADE)] && $::env(FLOW_GRADE) ne ""} {
    source flow/settings_$::env(FLOW_GRADE).tcl
}
