source flow/settings.tcl

# design
# The SRAM LEF is a run-time copy with antenna gate area on its inputs,
# which the kit's view lacks.
read_lef $platform/lef/sky130_fd_sc_hd.tlef
read_lef $platform/lef/sky130_fd_sc_hd_merged.lef
read_lef build/kit/$sram.lef
read_verilog [expr {[info exists ::env(NETLIST)] ? $::env(NETLIST) : "build/synth/tdc_top.v"}]
link_design tdc_top
set_dont_use $dont_use_cells
read_constraints

set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# cell area at the start of placement
# Flops count as the scan flops that replace them, and buffers are left out,
# since placement removes and rebuilds them.
set cell_area 0.0
set macro_area 0.0
set macros {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} {
        lappend macros $inst
        set macro_area [expr {$macro_area + [$master getArea] / double($dbu * $dbu)}]
        continue
    }
    if {[is_buffer [$master getName]]} {
        continue
    }
    set twin [scan_twin [$master getName]]
    if {$twin ne "" && [$db findMaster $twin] ne "NULL"} {
        set master [$db findMaster $twin]
    }
    set cell_area [expr {$cell_area + [$master getArea] / double($dbu * $dbu)}]
}

# core from the channel budget
# Each gap and channel has the size that the plan derives from the router's
# demand across it, and the outline follows. Column 0 stands flush with the
# west edge. The east strip is left free for the wires that pass column 3,
# which has no gap to its east. The 52% rule is only reported.
foreach lib [$db getLibs] {
    if {[$lib findSite unithd] ne "NULL"} {
        set site [$lib findSite unithd]
    }
}
set site_width [expr {[$site getWidth] / double($dbu)}]
set row_height [expr {[$site getHeight] / double($dbu)}]
set sram_master [$db findMaster $sram]
set macro_width [expr {[$sram_master getWidth] / double($dbu)}]
set macro_height [expr {[$sram_master getHeight] / double($dbu)}]
set gaps_total [expr {[lindex $gap_widths 0] + [lindex $gap_widths 1] + [lindex $gap_widths 2]}]
set core_width [expr {ceil((4 * $macro_width + $gaps_total + $east_strip) / $site_width) * $site_width}]
set margin_x [expr {22 * $site_width}]
set margin_y [expr {4 * $row_height}]

# The SRAM top edges sit 0.8 um above a multiple of 6.9 um, where the
# router reached their top pins without overflow.
proc sram_row_y {wanted_y} {
    global macro_height
    set top [expr {$wanted_y + $macro_height}]
    set top [expr {round(($top - 0.8) / 6.9) * 6.9 + 0.8}]
    return [expr {$top - $macro_height}]
}

set row_y {}
set wanted_y [expr {$margin_y + $south_channel}]
foreach kind {hist table fifo} {
    set y [sram_row_y $wanted_y]
    dict set row_y $kind $y
    set wanted_y [expr {$y + $macro_height + $row_channel}]
}
set band_bottom [expr {[dict get $row_y fifo] + $macro_height}]
set core_height [expr {ceil(($band_bottom + $band_height - $margin_y) / $row_height) * $row_height}]
set die_width [expr {$core_width + 2 * $margin_x}]
set die_height [expr {$core_height + 2 * $margin_y}]
set rule_area [expr {$macro_area + $cell_area / $target_utilization}]
puts [format "floorplan: cells %.0f um2, macros %.0f um2, core %.2f x %.2f um, utilization %.1f%%, the 52%% rule gives %.0f um2" \
    $cell_area $macro_area $core_width $core_height \
    [expr {100.0 * $cell_area / ($core_width * $core_height - $macro_area)}] $rule_area]

initialize_floorplan -site unithd \
    -die_area [list 0 0 $die_width $die_height] \
    -core_area [list $margin_x $margin_y [expr {$margin_x + $core_width}] [expr {$margin_y + $core_height}]]

# tracks
make_tracks li1 -x_offset 0.23 -x_pitch 0.46 -y_offset 0.17 -y_pitch 0.34
make_tracks met1 -x_offset 0.17 -x_pitch 0.34 -y_offset 0.17 -y_pitch 0.34
make_tracks met2 -x_offset 0.23 -x_pitch 0.46 -y_offset 0.23 -y_pitch 0.46
make_tracks met3 -x_offset 0.34 -x_pitch 0.68 -y_offset 0.34 -y_pitch 0.68
make_tracks met4 -x_offset 0.46 -x_pitch 0.92 -y_offset 0.46 -y_pitch 0.92
make_tracks met5 -x_offset 1.70 -x_pitch 3.40 -y_offset 1.70 -y_pitch 3.40

# macro columns
# Group g stacks histogram, table and FIFO from south to north at R0, in
# the order of the data flow. The channel between histogram and table holds
# the histogram's read register and the engine, and the one between table
# and FIFO the lookup and the hit word.
set column_x [list 0.0]
foreach gap $gap_widths {
    lappend column_x [expr {[lindex $column_x end] + $macro_width + $gap}]
}

foreach inst $macros {
    set name [string map {\\ ""} [$inst getName]]
    if {![regexp {^groups\[([0-3])\]\.u_group\.u_(hist|table|fifo)_ram\.u_macro$} $name -> group kind]} {
        error "floorplan: macro $name has no place in the columns"
    }
    set x [expr {$margin_x + [lindex $column_x $group]}]
    set y [dict get $row_y $kind]
    $inst setOrient R0
    $inst setLocation [expr {round($x * $dbu / 5) * 5}] [expr {round($y * $dbu / 5) * 5}]
    $inst setPlacementStatus FIRM
}
puts [format "floorplan: gaps %s um, rows at y %.2f %.2f %.2f um, band %.2f um" \
    $gap_widths {*}[dict values $row_y] [expr {$margin_y + $core_height - $band_bottom}]]

# channel mouths
# Soft blockages keep global placement out of the ends of the channels
# between stacked macros, whose mouths overflowed when filled. The rest of
# each channel holds the logic between the macros' data edges.
set mouth 30.0
for {set group 0} {$group < 4} {incr group} {
    set x0 [expr {$margin_x + [lindex $column_x $group]}]
    set x1 [expr {$x0 + $macro_width}]
    foreach {lower upper} {hist table table fifo} {
        set y0 [expr {[dict get $row_y $lower] + $macro_height}]
        set y1 [dict get $row_y $upper]
        create_blockage -soft -region [list $x0 $y0 [expr {$x0 + $mouth}] $y1]
        create_blockage -soft -region [list [expr {$x1 - $mouth}] $y0 $x1 $y1]
    }
}

# row channels
# The channels' horizontal tracks run out first, so their density is capped
# and the group logic that need not sit at a macro edge moves to the gaps.
for {set group 0} {$group < 4} {incr group} {
    set x0 [expr {$margin_x + [lindex $column_x $group]}]
    set x1 [expr {$x0 + $macro_width}]
    foreach {lower upper} {hist table table fifo} {
        set y0 [expr {[dict get $row_y $lower] + $macro_height}]
        set y1 [dict get $row_y $upper]
        create_blockage -max_density $row_channel_max_density -region [list [expr {$x0 + $mouth}] $y0 [expr {$x1 - $mouth}] $y1]
    }
}

# south channel
# It holds the histograms' write-back pins, so it is capped like the row
# channels.
create_blockage -max_density $row_channel_max_density \
    -region [list $margin_x $margin_y [expr {$margin_x + $core_width}] [expr {[dict get $row_y hist] - $macro_halo}]]

# encoder band
create_blockage -max_density $band_max_density \
    -region [list $margin_x [expr {$band_bottom + $macro_halo}] \
        [expr {$margin_x + $core_width}] [expr {$margin_y + $core_height}]]

# north pins
# Each pair slot interleaves the taps of its two mirrored channels, as the
# front end's pins do, with the pair's strobes at its ends.
set north_pins {}
for {set pair 0} {$pair < 8} {incr pair} {
    set even [expr {2 * $pair}]
    set odd [expr {2 * $pair + 1}]
    lappend north_pins "fe_strobe\[$even\]"
    for {set tap 0} {$tap < 128} {incr tap} {
        lappend north_pins "fe_snapshot_$even\[$tap\]" "fe_snapshot_$odd\[[expr {127 - $tap}]\]"
    }
    lappend north_pins "fe_strobe\[$odd\]"
}
lappend north_pins ro_ready ro_valid ro_keep\[1\] ro_keep\[0\]
for {set bit 63} {$bit >= 0} {incr bit -1} {
    lappend north_pins "ro_data\[$bit\]"
}
set north_span [expr {([llength $north_pins] - 1) * $north_pin_pitch}]
if {$north_span > $core_width} {
    error "floorplan: north pins need [format %.1f $north_span] um"
}
set north_x [expr {round(($die_width - $north_span) / 2.0 / 0.46) * 0.46 + 0.23}]
foreach pin $north_pins {
    place_pin -pin_name $pin -layer $pin_layer -location [list $north_x $die_height] -force_to_die_boundary
    set north_x [expr {$north_x + $north_pin_pitch}]
}

# south pins
# Every south pin has a fixed place, so that both revisions of the block
# have the same pins. clk_core enters in the middle, the AXI slave's pins,
# the other clock and resets and the test pins flank it in name order, and
# each core chain's pins sit under the stripe of flops that the chain holds.
proc place_south_pin {name x} {
    global pin_layer
    set x [expr {round(($x - 0.23) / 0.46) * 0.46 + 0.23}]
    place_pin -pin_name $name -layer $pin_layer -location [list $x 0] -force_to_die_boundary
}

set middle [expr {round($die_width / 2.0 / 0.46) * 0.46 + 0.23}]
place_south_pin clk_core $middle

set middle_pins [list clk_axi rst_core_n rst_axi_n scan_en test_mode "scan_in\[$axi_chain\]" "scan_out\[$axi_chain\]"]
set middle_pins [concat $middle_pins [lsort -dictionary [lmap port [get_ports s_axi_*] {get_full_name $port}]]]
set south_pitch 4.6
set half [expr {([llength $middle_pins] + 1) / 2}]
for {set index 0} {$index < [llength $middle_pins]} {incr index} {
    if {$index < $half} {
        set x [expr {$middle - ($half - $index) * $south_pitch}]
    } else {
        set x [expr {$middle + ($index - $half + 1) * $south_pitch}]
    }
    place_south_pin [lindex $middle_pins $index] $x
}

set stripe [expr {$core_width / $core_chains}]
for {set chain 0} {$chain < $core_chains} {incr chain} {
    set center [expr {$margin_x + ($chain + 0.5) * $stripe}]
    place_south_pin "scan_in\[$chain\]" [expr {$center - $south_pitch}]
    place_south_pin "scan_out\[$chain\]" [expr {$center + $south_pitch}]
}

save_stage 1_floorplan
