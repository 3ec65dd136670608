source flow/settings.tcl

# design
# The SRAM LEF is a run-time copy with antenna gate area on its inputs,
# which the kit's view lacks.
read_lef $platform/lef/sky130_fd_sc_hd.tlef
read_lef $platform/lef/sky130_fd_sc_hd_merged.lef
foreach macro $macros {
    read_lef build/kit/$macro.lef
}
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

# site and macro sizes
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
set margin_x [expr {22 * $site_width}]
set margin_y [expr {4 * $row_height}]

# outline, macros and region caps
source flow/floorplan_$floorplan_kind.tcl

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
# Some chain pins stand 0.46 um from an AXI pin, so a narrower outline
# places its south pins on the base's edge, moved by whole tracks to its own
# middle, to keep their order.
set pin_die_width [expr {[info exists south_pin_die_width] ? $south_pin_die_width : $die_width}]
set pin_core_width [expr {[info exists south_pin_die_width] ? $south_pin_die_width - 2 * $margin_x : $core_width}]
set pin_shift [expr {round(($pin_die_width - $die_width) / 2.0 / 0.46) * 0.46}]

proc place_south_pin {name x} {
    global pin_layer pin_shift
    set x [expr {round(($x - 0.23) / 0.46) * 0.46 + 0.23}]
    if {$pin_shift != 0} {
        set x [expr {$x - $pin_shift}]
    }
    place_pin -pin_name $name -layer $pin_layer -location [list $x 0] -force_to_die_boundary
}

set middle [expr {round($pin_die_width / 2.0 / 0.46) * 0.46 + 0.23}]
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

set stripe [expr {$pin_core_width / $core_chains}]
for {set chain 0} {$chain < $core_chains} {incr chain} {
    set center [expr {$margin_x + ($chain + 0.5) * $stripe}]
    place_south_pin "scan_in\[$chain\]" [expr {$center - $south_pitch}]
    place_south_pin "scan_out\[$chain\]" [expr {$center + $south_pitch}]
}

save_stage 1_floorplan
