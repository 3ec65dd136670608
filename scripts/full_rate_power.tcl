set platform $::env(FLOW_HOME)/platforms/sky130hd
set macros [expr {[info exists ::env(MACROS)] && $::env(MACROS) ne "" ? $::env(MACROS) : "sky130_sram_2kbyte_1rw1r_32x512_8"}]
set sram_kit $::env(PDK_ROOT)/sky130A/libs.ref/sky130_sram_macros
set corner tt_025C_1v80
set supply 1.8
set core_period 10.0
set macro_flat_mw 5.0
set out_dir $::env(FULL_RATE_OUT)
set report [open $out_dir/full_rate_power.rpt w]

proc fail {message} {
    puts "full-rate power: FAIL, $message"
    exit 1
}

proc say {line} {
    puts $::report $line
    puts $line
}

# design
read_lef $platform/lef/sky130_fd_sc_hd.tlef
read_lef $platform/lef/sky130_fd_sc_hd_merged.lef
foreach macro $macros {
    read_lef $sram_kit/lef/$macro.lef
}
read_liberty $::env(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__$corner.lib
foreach macro $macros {
    read_liberty $sram_kit/lib/${macro}_TT_1p8V_25C.lib
}
read_def $::env(FULL_RATE_DEF)
read_sdc $::env(FULL_RATE_SDC)
set_propagated_clock [all_clocks]

# parasitics
# A SPEF written from another layout names nets and pins that the DEF does
# not have and leaves nets in part without parasitics, and either fails the
# run. Drivers of nets without loads have no parasitics in any SPEF.
tee -variable spef_log [list read_spef $::env(FULL_RATE_SPEF)]
set mismatches [regexp -all {STA-16[45]\d} $spef_log]
tee -quiet -variable annotation {report_parasitic_annotation}
if {![regexp {Found (\d+) unannotated drivers} $annotation -> unannotated]
    || ![regexp {Found (\d+) partially unannotated drivers} $annotation -> partial]} {
    fail "no parasitic annotation report"
}
say "parasitics"
say "  [file tail $::env(FULL_RATE_SPEF)]: $mismatches names not in the layout, $partial drivers in part and\
    $unannotated without parasitics"
if {$mismatches + $partial > 0} {
    fail "the SPEF $::env(FULL_RATE_SPEF) is not that of $::env(FULL_RATE_DEF)"
}

# activity
read_vcd -scope full_rate_tb/dut $::env(FULL_RATE_VCD)
set pins 0
set from_vcd 0
foreach pin [get_pins -hierarchical *] {
    if {[get_property $pin direction] eq "internal"} {
        continue
    }
    incr pins
    if {[lindex [get_property $pin activity] 2] eq "vcd"} {
        incr from_vcd
    }
}
set coverage [expr {100.0 * $from_vcd / max($pins, 1)}]
set clock_density [lindex [get_property [get_ports clk_core] activity] 0]
set clock_period [expr {$clock_density > 0 ? 2e9 / $clock_density : 0}]
say "activity"
say [format "  %d of %d pins from %s (%.1f%%)" $from_vcd $pins [file tail $::env(FULL_RATE_VCD)] $coverage]
say [format "  clk_core period in the activity %.3f ns" $clock_period]
if {$coverage < 95.0} {
    fail "activity for [format %.1f $coverage]% of the pins, at least 95% needed"
}
if {abs($clock_period - $core_period) > 0.01 * $core_period} {
    fail "clk_core runs at [format %.3f $clock_period] ns in the activity, not $core_period ns"
}

# power by group
# design_power gives internal, switching, leakage and total of the design
# and then of each group, in watts.
set scene [sta::cmd_scene]
set power [sta::design_power $scene]
if {[llength $power] != 24} {
    fail "design power has [llength $power] values, 24 expected"
}
say "power ($corner, Liberty at the measured activity, mW)"
say [format "  %-14s %9s %9s %9s %9s" group internal switching leakage total]
set index 0
foreach group {total sequential combinational clock macro pad} {
    lassign [lmap value [lrange $power $index [expr {$index + 3}]] {expr {$value * 1e3}}] internal switching leakage sum
    say [format "  %-14s %9.3f %9.3f %9.3f %9.3f" $group $internal $switching $leakage $sum]
    set group_mw($group) $sum
    incr index 4
}
set total_mw $group_mw(total)
report_power > $out_dir/report_power.txt

# macros
set macro_cells {}
foreach macro $macros {
    lappend macro_cells {*}[get_cells -hierarchical -filter "ref_name == $macro"]
}
set liberty_mw 0.0
say "macros"
say [format "  %-44s %8s %8s %8s" instance mW clk0 clk1]
foreach macro $macro_cells {
    set macro_mw [expr {[lindex [sta::instance_power $macro $scene] 3] * 1e3}]
    set liberty_mw [expr {$liberty_mw + $macro_mw}]
    set name [get_full_name $macro]
    set duty {}
    foreach port {clk0 clk1} {
        set density [lindex [get_property [get_pins $name/$port] activity] 0]
        lappend duty [format "%.1f%%" [expr {100.0 * $density * $core_period * 1e-9 / 2}]]
    }
    say [format "  %-44s %8.3f %8s %8s" $name $macro_mw {*}$duty]
}
set count [llength $macro_cells]
set flat_mw [expr {$count * $macro_flat_mw}]
say [format "  macro Liberty at the measured clock pin activity: %.3f mW" $liberty_mw]
say [format "  flat array figure of the limits, %d x %.1f mW: %.3f mW" $count $macro_flat_mw $flat_mw]
say [format "  both, as the sign-off counts a macro: %.3f mW" [expr {$liberty_mw + $flat_mw}]]
say "totals"
say [format "  Liberty alone: %.3f mW" $total_mw]
say [format "  with the flat array figure: %.3f mW" [expr {$total_mw + $flat_mw}]]
say [format "  logic (sequential and combinational): %.3f mW" \
    [expr {$group_mw(sequential) + $group_mw(combinational)}]]
say [format "  clock network: %.3f mW" $group_mw(clock)]

# grid resistance
# The technology LEF has sheet resistances only. Cuts take the kit's
# typical resistance per contact (sky130A Magic technology file, extract
# section), so that vias are not free.
set tech [ord::get_db_tech]
foreach {layer ohms} {mcon 9.3 via 4.5 via2 3.41 via3 3.41 via4 0.38} {
    [$tech findLayer $layer] setResistance $ohms
}

# feed points
# The chip feeds the grid at the strap ends that the sign-off configuration
# lists. Each point becomes a square of its strap's width at the strap end,
# and the block pins, which cover whole straps, become plain wires.
set config [read [open $::env(FULL_RATE_CONFIG)]]
set block [ord::get_db_block]
foreach net_name {VDD VSS} {
    if {![regexp "sources\\.$net_name = (\\\[\[^\n\]*\\\])" $config -> list]} {
        fail "no feed points of $net_name in $::env(FULL_RATE_CONFIG)"
    }
    set net [$block findNet $net_name]
    set stripes {}
    foreach wire [$net getSWires] {
        foreach box [$wire getWires] {
            if {![$box isVia]} {
                lappend stripes $box
            }
        }
    }
    set feeds {}
    foreach {- layer x y} [regexp -all -inline {\["(met\d)", ([0-9.]+), ([0-9.]+)\]} $list] {
        set x [expr {round($x * 1000)}]
        set y [expr {round($y * 1000)}]
        set found 0
        foreach box $stripes {
            if {[[$box getTechLayer] getName] ne $layer
                || $x < [$box xMin] || $x > [$box xMax] || $y < [$box yMin] || $y > [$box yMax]} {
                continue
            }
            set width [expr {min([$box getDX], [$box getDY])}]
            lappend feeds [list $layer [expr {max($x - $width, [$box xMin])}] [expr {max($y - $width, [$box yMin])}] \
                [expr {min($x + $width, [$box xMax])}] [expr {min($y + $width, [$box yMax])}]]
            set found 1
            break
        }
        if {!$found} {
            fail "no $net_name strap on $layer at ([expr {$x / 1000.0}], [expr {$y / 1000.0}])"
        }
    }
    set pin_wire [odb::dbSWire_create $net ROUTED]
    foreach bterm [$net getBTerms] {
        foreach bpin [$bterm getBPins] {
            foreach box [$bpin getBoxes] {
                odb::dbSBox_create $pin_wire [$box getTechLayer] [$box xMin] [$box yMin] [$box xMax] [$box yMax] STRIPE
            }
            odb::dbBPin_destroy $bpin
        }
    }
    set bpin [odb::dbBPin_create [lindex [$net getBTerms] 0]]
    foreach feed $feeds {
        lassign $feed layer x1 y1 x2 y2
        odb::dbBox_create $bpin [$tech findLayer $layer] $x1 $y1 $x2 $y2
    }
    $bpin setPlacementStatus FIRM
    set feed_count($net_name) [llength $feeds]
}

# static IR drop
# Each macro carries its Liberty power plus the flat array figure, and every
# other instance its power at the measured activity.
set_pdnsim_net_voltage -net VDD -voltage $supply
set_pdnsim_net_voltage -net VSS -voltage 0
foreach macro $macro_cells {
    set_pdnsim_inst_power -inst [string map {[ \\[ ] \\]} [get_full_name $macro]] \
        -power [expr {[lindex [sta::instance_power $macro $scene] 3] + $macro_flat_mw * 1e-3}]
}
foreach net_name {VDD VSS} {
    tee -variable solved [list analyze_power_grid -net $net_name -voltage_file $out_dir/$net_name.voltage.csv]
    if {![regexp {Worstcase IR drop: *([-0-9.eE+]+)} $solved -> drop]
        || ![regexp {Total power *: *([-0-9.eE+]+)} $solved -> grid_power]} {
        fail "no IR report for $net_name"
    }
    set ir_mv($net_name) [expr {$drop * 1e3}]
    set ir_power($net_name) [expr {$grid_power * 1e3}]
}
say "ir drop (static, at the power above with the flat array figure)"
foreach net_name {VDD VSS} {
    say [format "  %s: %.2f mW drawn, %d feed points, worst %.2f mV (%.2f%% of %.1f V)" $net_name $ir_power($net_name) \
        $feed_count($net_name) $ir_mv($net_name) [expr {100.0 * $ir_mv($net_name) / 1000.0 / $supply}] $supply]
}
close $report
puts "full-rate power: PASS"
