set platform $::env(FLOW_HOME)/platforms/sky130hd
set views_dir $::env(VIEWS_DIR)
set corner $::env(VIEW_CORNER)
set failures 0

proc fail {message} {
    global failures
    puts "FAIL $message"
    incr failures
}

read_lef $platform/lef/sky130_fd_sc_hd.tlef
read_lef $platform/lef/sky130_fd_sc_hd_merged.lef
read_lef $views_dir/tdc_top.lef
read_liberty $views_dir/tdc_top_$corner.lib

# pins of the abstract against the model
set master [[ord::get_db] findMaster tdc_top]
set lef_pins {}
set pin_layers {}
foreach mterm [$master getMTerms] {
    set layers {}
    foreach mpin [$mterm getMPins] {
        foreach box [$mpin getGeometry] {
            set layer [[$box getTechLayer] getName]
            if {$layer ni $layers} {
                lappend layers $layer
            }
        }
    }
    dict set lef_pins [$mterm getName] [$mterm getSigType]
    dict lappend pin_layers "[string tolower [$mterm getSigType]] [lsort $layers]" [$mterm getName]
}

set model [lindex [get_lib_cells */tdc_top] 0]
set model_pins {}
set ports [$model liberty_port_iterator]
while {[$ports has_next]} {
    set port [$ports next]
    if {[$port is_bus]} {
        set bits [$port member_iterator]
        while {[$bits has_next]} {
            lappend model_pins [[$bits next] name]
        }
        $bits finish
    } else {
        lappend model_pins [$port name]
    }
}
$ports finish

foreach name $model_pins {
    if {![dict exists $lef_pins $name]} {
        fail "$name is in the timing model but not in the abstract"
    }
}
foreach name [dict keys $lef_pins] {
    if {$name ni $model_pins} {
        fail "$name is in the abstract but not in the timing model"
    }
}
dict for {kind names} $pin_layers {
    puts [format "abstract pins: %5d %s" [llength $names] $kind]
    lassign $kind type
    set allowed [expr {$type eq "signal" ? {met2 met3} : {met4 met5}}]
    foreach layer [lrange $kind 1 end] {
        if {$layer ni $allowed} {
            fail "[llength $names] $type pins on $layer"
        }
    }
}
set obstructions {}
foreach box [$master getObstructions] {
    lappend obstructions [[$box getTechLayer] getName]
}
puts "abstract obstructions: [lsort -unique $obstructions]"
foreach layer {met1 met2 met3 met4} {
    if {$layer ni $obstructions} {
        fail "no obstruction on $layer"
    }
}

# small top with the block as its one macro
set top_file [file dirname $views_dir]/macro_top.v
set netlist [open $views_dir/tdc_top.v]
set header [read $netlist 200000]
close $netlist
set declarations [regexp -all -inline -line {^\s*(?:input|output|inout)\s[^;]*;} $header]
set connections {}
foreach declaration $declarations {
    set name [lindex [string trimright $declaration ";"] end]
    lappend connections "    .$name\($name\)"
}
set top [open $top_file w]
puts $top "module macro_top ([join [lmap declaration $declarations { lindex [string trimright $declaration ";"] end }] {, }]);"
puts $top [join $declarations \n]
puts $top "  tdc_top u_block (\n[join $connections ,\n]\n  );"
puts $top "endmodule"
close $top
puts "macro top: [llength $declarations] port declarations"

read_verilog $top_file
link_design macro_top

# floorplan and placement
set margin 40.0
set block_width [ord::dbu_to_microns [$master getWidth]]
set block_height [ord::dbu_to_microns [$master getHeight]]
initialize_floorplan -site unithd \
    -die_area [list 0 0 [expr {$block_width + 2 * $margin}] [expr {$block_height + 2 * $margin}]] \
    -core_area [list 10 10 [expr {$block_width + 2 * $margin - 10}] [expr {$block_height + 2 * $margin - 10}]]
source $platform/make_tracks.tcl
place_macro -macro_name u_block -location [list $margin $margin] -orientation R0
place_pins -hor_layers met3 -ver_layers met2
set block [ord::get_db_block]
set instance [$block findInst u_block]
if {[$instance getPlacementStatus] ni {PLACED FIRM LOCKED FIXED}} {
    fail "u_block is not placed"
}
set unplaced 0
foreach bterm [$block getBTerms] {
    if {[$bterm getFirstPinPlacementStatus] eq "NONE"} {
        incr unplaced
    }
}
if {$unplaced} {
    fail "$unplaced ports of the top are not placed"
}
puts [format "macro placed: %s at (%.1f, %.1f), %d ports" [$instance getName] \
    {*}[lmap value [$instance getLocation] { ord::dbu_to_microns $value }] [llength [$block getBTerms]]]

# timing through the model
# The top's clocks are propagated, as after its own tree. With ideal clocks
# the timer takes the model's clock insertion off the required time once
# more, although the arcs already hold it.
create_clock -name clk_core -period 10.0 [get_ports clk_core]
create_clock -name clk_axi -period 20.0 [get_ports clk_axi]
set_input_delay -clock clk_core -max 3.5 [get_ports {fe_snapshot_* fe_strobe*}]
set_input_delay -clock clk_core -max 5.0 [get_ports ro_ready]
set_output_delay -clock clk_core -max 5.0 [get_ports {ro_data* ro_keep* ro_valid}]
set_input_delay -clock clk_axi -max 9.0 [get_ports -filter "direction == input" s_axi_*]
set_output_delay -clock clk_axi -max 9.0 [get_ports -filter "direction == output" s_axi_*]
set_input_delay -clock clk_core -min 0.0 [get_ports {fe_snapshot_* fe_strobe* ro_ready}]
set_output_delay -clock clk_core -min 0.0 [get_ports {ro_data* ro_keep* ro_valid}]
set_input_delay -clock clk_axi -min 0.0 [get_ports -filter "direction == input" s_axi_*]
set_output_delay -clock clk_axi -min 0.0 [get_ports -filter "direction == output" s_axi_*]
set_case_analysis 0 [get_ports {scan_en test_mode}]
set_propagated_clock [all_clocks]
source $platform/setRC.tcl
estimate_parasitics -placement

report_checks -path_delay max -group_path_count 2 -digits 3
report_checks -path_delay min -group_path_count 2 -digits 3
set setup [worst_slack -max]
set hold [worst_slack -min]
if {$setup eq "" || $hold eq ""} {
    fail "no path through the model is timed"
} else {
    puts [format "macro view %s: setup %.3f ns, hold %.3f ns at the block's budgets" $corner $setup $hold]
}

puts "macro view $corner: [expr {$failures ? "FAIL" : "PASS"}]"
exit [expr {$failures ? 1 : 0}]
