set platform $::env(FLOW_HOME)/platforms/sky130hd
set cell_lib_dir $::env(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib
set rules_dir $::env(PDK_ROOT)/sky130A/libs.tech/openlane
set sram sky130_sram_2kbyte_1rw1r_32x512_8

set def_file [expr {[info exists ::env(CLOCK_DEF)] ? $::env(CLOCK_DEF) : "build/layout/final.def"}]
set corner $::env(CLOCK_CORNER)
set mode $::env(CLOCK_MODE)

# mean insertion delay of clk_core at the registers, in ns
set windows {slow {4.1 5.0} typ {2.3 2.8} fast {1.5 1.8}}
set corner_lib {slow ss_100C_1v60 typ tt_025C_1v80 fast ff_n40C_1v95}
set corner_rc {slow max typ nom fast min}

# slew limit at register and macro clock pins, judged at the typical corner
set clock_pin_slew 0.150
if {![dict exists $windows $corner]} {
    puts "clock report: no corner '$corner'"
    exit 2
}
lassign [dict get $windows $corner] low high
if {[info exists ::env(CLOCK_WINDOW)]} {
    lassign $::env(CLOCK_WINDOW) low high
}

read_lef $platform/lef/sky130_fd_sc_hd.tlef
read_lef $platform/lef/sky130_fd_sc_hd_merged.lef
read_lef build/kit/$sram.lef
read_liberty $cell_lib_dir/sky130_fd_sc_hd__[dict get $corner_lib $corner].lib
read_liberty build/kit/$sram.lib
read_def $def_file

set ::clock_tree_built 1
read_sdc constraints/$mode.sdc
set_propagated_clock [all_clocks]

# parasitics
# One extraction serves both modes of a corner, so the SPEF is kept beside
# the DEF and read again while it is newer. A placed layout has no wires to
# extract, so CLOCK_ESTIMATE takes the placement estimate.
if {[info exists ::env(CLOCK_ESTIMATE)]} {
    source $platform/setRC.tcl
    estimate_parasitics -placement
} else {
    set spef [file rootname $def_file]_clock_[dict get $corner_rc $corner].spef
    if {![file exists $spef] || [file mtime $spef] < [file mtime $def_file]} {
        extract_parasitics -ext_model_file $rules_dir/rules.openrcx.sky130A.[dict get $corner_rc $corner].calibre
        write_spef $spef
    }
    read_spef $spef
}

# insertion of a rising edge, midway between early and late
proc insertion {pins} {
    set found {}
    foreach pin $pins {
        set early [get_property $pin arrival_min_rise]
        set late [get_property $pin arrival_max_rise]
        if {$early eq "" || $late eq ""} {
            continue
        }
        lappend found [expr {($early + $late) / 2.0}]
    }
    return $found
}

proc summary {times} {
    set count [llength $times]
    set mean [expr {[tcl::mathop::+ {*}$times] / $count}]
    set least [tcl::mathfunc::min {*}$times]
    set most [tcl::mathfunc::max {*}$times]
    list $count $mean $least $most [expr {$most - $least}]
}

# Clock gates and macros are left out of the statistics, as sign-off leaves
# them out of the mean. The macros' clock pins get a line of their own.
set failed 0
foreach clock {clk_core clk_axi} {
    set registers {}
    set macro_pins {}
    foreach pin [all_registers -clock $clock -clock_pins] {
        set cell [get_cells -of_objects $pin]
        if {[get_property [get_lib_cells -of_objects $cell] name] eq $::sram} {
            lappend macro_pins $pin
        } elseif {[llength [get_pins -quiet -of_objects $cell -filter "name == GCLK"]] == 0} {
            lappend registers $pin
        }
    }
    lassign [summary [insertion $registers]] count mean least most skew
    puts [format "clock report: %s %s %s: %d registers, insertion mean %.3f min %.3f max %.3f ns, skew %.3f ns" \
        $mode $corner $clock $count $mean $least $most $skew]
    if {[llength $macro_pins]} {
        lassign [summary [insertion $macro_pins]] count macro_mean macro_least macro_most
        puts [format "clock report: %s %s %s: %d macro clock pins, insertion mean %.3f min %.3f max %.3f ns" \
            $mode $corner $clock $count $macro_mean $macro_least $macro_most]
    }
    if {$clock eq "clk_core" && ($mean < $low || $mean > $high)} {
        puts [format "FAIL clock report: %s %s mean insertion of clk_core %.3f ns is outside %.2f to %.2f ns" \
            $mode $corner $mean $low $high]
        set failed 1
    }
}

# slew at every pin of the trees
# The walk goes from each clock port through buffers, inverters and gates
# to the register and macro clock pins.
foreach clock {clk_core clk_axi} {
    set worst_pin 0.0
    set worst_tree 0.0
    set over 0
    set nets [list [get_nets $clock]]
    set seen {}
    while {[llength $nets]} {
        set nets [lassign $nets net]
        if {[dict exists $seen [get_full_name $net]]} {
            continue
        }
        dict set seen [get_full_name $net] 1
        foreach pin [get_pins -quiet -of_objects $net -filter "direction == input"] {
            set slew [get_property $pin slew_max]
            set worst_tree [expr {max($worst_tree, $slew)}]
            set cell [get_cells -of_objects $pin]
            set lib_cell [get_lib_cells -of_objects $cell]

            # antenna diodes load the tree but are no clock pins
            if {[string match *diode* [get_property $lib_cell name]]} {
                continue
            }
            set passes [expr {[get_property $lib_cell is_buffer] || [get_property $lib_cell is_inverter]
                || [string match *dlclkp* [get_property $lib_cell name]]}]
            set outputs [get_pins -quiet -of_objects $cell -filter "direction == output"]
            if {!$passes || ![llength $outputs]} {
                set worst_pin [expr {max($worst_pin, $slew)}]
                if {$slew > $clock_pin_slew} {
                    if {$corner eq "typ"} {
                        puts [format "clock report: %s %s %s at %.3f ns" $mode $corner [get_full_name $pin] $slew]
                    }
                    incr over
                }
            } else {
                foreach output $outputs {
                    set next [get_nets -quiet -of_objects $output]
                    if {[llength $next] && $next ne "NULL"} {
                        lappend nets $next
                    }
                }
            }
        }
    }
    puts [format "clock report: %s %s %s: slew at most %.3f ns at clock pins, %.3f ns in the tree, %d clock pins over %.3f ns" \
        $mode $corner $clock $worst_pin $worst_tree $over $clock_pin_slew]
    if {$corner eq "typ" && $over} {
        puts [format "FAIL clock report: %s %s %s: %d clock pins over %.3f ns" $mode $corner $clock $over $clock_pin_slew]
        set failed 1
    }
}

report_clock_skew -digits 3
exit $failed
