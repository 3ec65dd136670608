set platform $::env(FLOW_HOME)/platforms/sky130hd
set cell_lib_dir $::env(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib
set rules_dir $::env(PDK_ROOT)/sky130A/libs.tech/openlane
set macros [expr {[info exists ::env(MACROS)] && $::env(MACROS) ne "" ? $::env(MACROS) : "sky130_sram_2kbyte_1rw1r_32x512_8"}]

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
foreach macro $macros {
    read_lef build/kit/$macro.lef
}
read_liberty $cell_lib_dir/sky130_fd_sc_hd__[dict get $corner_lib $corner].lib
foreach macro $macros {
    read_liberty build/kit/$macro.lib
}
read_def $def_file

set ::clock_tree_built 1
# The 125 MHz grade has a func SDC of its own.
set sdc_file constraints/$mode.sdc
if {$mode eq "func" && [info exists ::env(FUNC_SDC)] && $::env(FUNC_SDC) ne ""} {
    set sdc_file $::env(FUNC_SDC)
}
read_sdc $sdc_file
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
        if {[get_property [get_lib_cells -of_objects $cell] name] in $::macros} {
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
            # a clock gate's clock pin is judged like a register's, and the walk goes on through it
            if {[string match *dlclkp* [get_property $lib_cell name]] && [get_property $pin name] eq "CLK"} {
                set worst_pin [expr {max($worst_pin, $slew)}]
                if {$slew > $clock_pin_slew} {
                    if {$corner eq "typ"} {
                        puts [format "clock report: %s %s %s at %.3f ns" $mode $corner [get_full_name $pin] $slew]
                    }
                    incr over
                }
            }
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

# macro clock gates
# Each macro port's clock passes a gate beside the macro, enabled by the
# port's select. A line for each gate gives the insertion at the gate and at
# the macro pin, the worst setup path to its enable with its start, and the
# worst hold slack at the macro's address, data, mask and select pins of that
# port. In shift mode the gates are open and their enables untimed.
set gate_count 0
set worst_enable ""
set worst_hold ""
foreach cell [get_cells -hierarchical *u_cell] {
    if {![string match sky130_fd_sc_hd__sdlclkp_* [get_property [get_lib_cells -of_objects $cell] name]]} {
        continue
    }
    set gated_net [get_nets -of_objects [get_pins -of_objects $cell -filter "name == GCLK"]]
    # the gated net may reach the macro through the buffer beside its pin
    set macro_pin ""
    set loads [get_pins -of_objects $gated_net -filter "direction == input"]
    foreach step {1 2 3} {
        set next {}
        foreach load $loads {
            set load_cell [get_cells -of_objects $load]
            if {[get_property [get_lib_cells -of_objects $load_cell] name] in $::macros} {
                set macro_pin $load
            } elseif {[get_property [get_lib_cells -of_objects $load_cell] is_buffer]} {
                foreach output [get_pins -of_objects $load_cell -filter "direction == output"] {
                    lappend next {*}[get_pins -of_objects [get_nets -of_objects $output] -filter "direction == input"]
                }
            }
        }
        set loads $next
    }
    if {$macro_pin eq ""} {
        continue
    }
    incr gate_count
    set macro [get_cells -of_objects $macro_pin]
    set port [string index [get_property $macro_pin name] end]
    set gate_name [string map {\\ ""} [get_full_name $cell]]
    set gate_clock [lindex [insertion [get_pins -of_objects $cell -filter "name == CLK"]] 0]
    set macro_clock [lindex [insertion [list $macro_pin]] 0]
    set enable [get_pins -of_objects $cell -filter "name == GATE"]
    set setup_text "untimed"
    if {$mode eq "func"} {
        set path [lindex [find_timing_paths -to $enable -path_delay max] 0]
        if {$path ne ""} {
            set slack [get_property $path slack]
            set start [string map {\\ ""} [get_full_name [get_property $path startpoint]]]
            set setup_text [format "setup %.3f ns from %s" $slack $start]
            if {$worst_enable eq "" || $slack < [lindex $worst_enable 0]} {
                set worst_enable [list $slack $gate_name $start]
            }
        }
    }
    set names [expr {$port eq "0" ? {csb0 addr0* din0* wmask0*} : {csb1 addr1*}}]
    set hold ""
    foreach name $names {
        foreach pin [get_pins -of_objects $macro -filter "name =~ $name"] {
            set slack [get_property $pin slack_min]
            if {$slack ne "" && $slack < 1e10 && ($hold eq "" || $slack < $hold)} {
                set hold $slack
            }
        }
    }
    if {$hold ne "" && ($worst_hold eq "" || $hold < [lindex $worst_hold 0])} {
        set worst_hold [list $hold [string map {\\ ""} [get_full_name $macro]] $port]
    }
    puts [format "clock report: %s %s macro gate %s: clock %.3f ns at the gate, %.3f ns at the macro pin; %s; hold at the port's pins %s" \
        $mode $corner $gate_name $gate_clock $macro_clock $setup_text [expr {$hold eq "" ? "untimed" : [format "%.3f ns" $hold]}]]
}
puts [format "clock report: %s %s: %d macro clock gates" $mode $corner $gate_count]
if {$worst_enable ne ""} {
    puts [format "clock report: %s %s: worst macro gate enable %.3f ns at %s from %s" $mode $corner {*}$worst_enable]
}
if {$worst_hold ne ""} {
    puts [format "clock report: %s %s: worst hold at a macro port's pins %.3f ns at %s port %s" $mode $corner {*}$worst_hold]
}
if {$gate_count != 24} {
    puts [format "FAIL clock report: %s %s: %d macro clock gates, 24 expected" $mode $corner $gate_count]
    set failed 1
}

report_clock_skew -digits 3
exit $failed
